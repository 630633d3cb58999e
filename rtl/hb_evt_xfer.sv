// Holds status events on the core clock until the control side takes them.
module hb_evt_xfer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,       // control domain's synchronized reset
  input  logic [3:0]  event_pulse,     // 0 POISON, 1 PROTO, 2 CORR, 3 UNCORR
  input  logic [63:0] poison_offset,
  input  logic [3:0]  event_ack,
  output logic [3:0]  event_pending,
  output logic [63:0] pending_offset
);

  logic       both_reset;
  logic       core_running;   // previous edge was outside the core reset
  logic       core_was_running; // the edge before it was outside the core reset
  logic [3:0] event_new;
  logic [3:0] event_waiting;  // came while its ack was high
  logic [3:0] event_taken;
  logic       offset_held;

  assign both_reset = ~core_rst_n & ~ctl_rst_n;

  // EVENT INPUT
  // A pulse made before the core reset is taken at the reset's first edge. The POISON pulse comes
  // one edge after the beat that raised it has landed, from a register outside the core reset, so
  // it is also taken at the reset's second edge. Later pulses are ignored until the pipeline has
  // left the reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
    core_was_running <= core_running;
  end

  assign event_new = event_pulse & {{3{core_running}}, core_running | core_was_running};

  // FOUR-PHASE HANDSHAKE
  // Only both resets together clear a pending event. An ack that arrives
  // with the control reset already asserted is ignored, because that reset
  // will clear STATUS, so the event is taken again after it.
  assign event_taken = event_ack & {4{ctl_rst_n}};

  always_ff @(posedge clk) begin
    if (both_reset) begin
      event_pending <= '0;
      event_waiting <= '0;
    end else begin
      event_pending <= ~event_taken & (event_pending | event_waiting | event_new);
      event_waiting <= event_taken & (event_waiting | event_new);
    end
  end

  // POISON OFFSET
  // The control side has read the offset by the time its ack arrives, so
  // the register is free for the next event while the ack is high.
  assign offset_held = (event_pending[0] & ~event_taken[0]) | event_waiting[0];

  always_ff @(posedge clk) begin
    if (both_reset) begin
      pending_offset <= '0;
    end else if (event_new[0] & ~offset_held) begin
      pending_offset <= poison_offset;
    end
  end

endmodule
