// Core side of error injection: arms once per request and hits one bank write.
module hb_inj_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       inj_fire,       // control-clock level, one control cycle per arm
  input  logic [2:0] inj_bank,
  input  logic [7:0] bank_write,     // bank b loads a word into its write register this cycle
  input  logic [7:0] bank_pending,   // bank b holds a loaded word that the macro has not stored
  input  logic [7:0] bank_injected,  // that word is the injected one
  output logic       inj_busy,
  output logic [7:0] inj_hit
);

  logic fire_seen;
  logic arm;
  logic inj_armed;

  // ARM EDGE
  // fire_seen resets high, so a request still high when the core reset ends
  // is dropped with the rest of the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_seen <= 1'b1;
    end else begin
      fire_seen <= inj_fire;
    end
  end

  assign arm = inj_fire & ~fire_seen;

  // HIT
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      inj_hit[b] = inj_armed & bank_write[b] & (inj_bank == 3'(b));
    end
  end

  // ARMED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_armed <= 1'b0;
    end else if (arm) begin
      inj_armed <= 1'b1;
    end else if (|inj_hit) begin
      inj_armed <= 1'b0;
    end
  end

  // BUSY
  // The masks are applied at the macro's write port, up to two core edges
  // after the hit loads the word. The control side reads the injection as
  // armed, and holds the masks, until the macro has stored it.
  assign inj_busy = inj_armed | |(bank_pending & bank_injected);

endmodule
