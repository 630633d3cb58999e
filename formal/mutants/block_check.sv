// The whole block with one property on its internal signals.
`include "fourth_word.svh"

module block_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         ctl_phase,
  input  logic         tok_valid,
  input  logic [103:0] tok_data,
  input  logic         out_tready,
  input  logic         csr_awvalid,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_bready,
  input  logic         csr_arvalid,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_rready,
  input  logic         scan_en,
  input  logic [7:0]   scan_in
);

  mataro_hb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .ctl_phase   (ctl_phase),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .tok_ready   (),
    .out_tvalid  (),
    .out_tready  (out_tready),
    .out_tdata   (),
    .out_tkeep   (),
    .out_tuser   (),
    .out_tlast   (),
    .csr_awvalid (csr_awvalid),
    .csr_awready (),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (),
    .csr_bready  (csr_bready),
    .csr_bresp   (),
    .csr_arvalid (csr_arvalid),
    .csr_arready (),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (),
    .csr_rready  (csr_rready),
    .csr_rdata   (),
    .csr_rresp   (),
    .irq         (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  // START FROM THE CORE RESET
  // The reset synchronizers are cut out, so their output is an input here.
  // Zero is not the reset state of every register (the sequencer's open_seq
  // resets to 7), so the first cycle is held in reset.
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!dut.core_rst_n);
    end
  end

`ifdef BANK_IDLE_IN_RESET
  // BANKS IDLE IN A CORE RESET
  // From the second cycle of a core reset on, no bank reads or writes
  logic reset_seen;  // the last edge saw the core reset

  always_ff @(posedge clk) begin
    reset_seen <= !dut.core_rst_n;
  end

  always_comb begin
    if (reset_seen && !dut.core_rst_n) begin
      assert (dut.bank_read == '0);
      assert (dut.bank_write == '0);
    end
  end
`endif

  // PROPERTIES
  always_comb begin
`ifdef SECOND_LANE_BOUND
    assert (dut.near_literal_second[15:7] == '0);
`endif
`ifdef FOURTH_WORD_UNREACHED
    assert (!`REACHES_FOURTH_WORD(dut.u_stage));
`endif
  end

endmodule
