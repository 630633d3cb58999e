`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_TESTS = 64;
  localparam int MAX_EDGES = 64;
  localparam real HALF_PERIOD_NS = 5.0;           // 100 MHz shift clock
  localparam real CAPTURE_HALF_PERIOD_NS = 0.444; // 1.125 GHz core clock

  logic clk = 1'b0;
  logic ctl_phase = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] stimulus [0:MAX_CYCLES-1];
  int cycles;
  string stimulus_file;
  logic [7:0] loads [0:MAX_CYCLES-1];
  logic [MAX_EDGES-1:0] phases [0:MAX_TESTS-1];
  int tests = 0;
  int load_cycles;
  int capture_edges;
  string loads_file;
  string phases_file;

  // The resets are held asserted, since shift must not depend on them.
  mataro_hb dut (
    .clk(clk),
    .rst_n(1'b0),
    .ctl_rst_n(1'b0),
    .ctl_phase(ctl_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tok_valid(1'b0),
    .tok_data('0),
    .tok_ready(),
    .out_tvalid(),
    .out_tready(1'b0),
    .out_tdata(),
    .out_tkeep(),
    .out_tuser(),
    .out_tlast(),
    .csr_awvalid(1'b0),
    .csr_awready(),
    .csr_awaddr('0),
    .csr_wvalid(1'b0),
    .csr_wready(),
    .csr_wdata('0),
    .csr_wstrb('0),
    .csr_bvalid(),
    .csr_bready(1'b0),
    .csr_bresp(),
    .csr_arvalid(1'b0),
    .csr_arready(),
    .csr_araddr('0),
    .csr_rvalid(),
    .csr_rready(1'b0),
    .csr_rdata(),
    .csr_rresp(),
    .irq()
  );

  // DIVIDER PROBES
  // The script writes the paths of the divider's enable register output
  // (probe_register) and clock gate output (probe_clock) from the traced netlist.
  `include "scan_probes.svh"

  // CAPTURE MONITOR
  bit capturing = 1'b0;
  int window_rises;
  int window_unknowns;

  always @(posedge probe_clock)
    if (capturing)
      window_rises++;

  always @(probe_clock)
    if (capturing && $isunknown(probe_clock))
      window_unknowns++;

  // SHIFT
  // Each word goes onto scan_in while clk is low, and scan_out is sampled at the end of the cycle.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "scan_shift_tb needs +cycles=N and +stimulus=FILE");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: +cycles=%0d out of range", cycles);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      ctl_phase = cycle[0];
      #(HALF_PERIOD_NS) clk = 1'b1;
      #(HALF_PERIOD_NS) clk = 1'b0;
      $display("SAMPLE %0d %b", cycle + 1, scan_out);
    end

    // LOAD AND CAPTURE
    // Each test shifts a full load, drops scan_en for one shift half period,
    // then gives the core clock at full rate with its own ctl_phase pattern.
    if ($value$plusargs("tests=%d", tests)) begin
      if (!$value$plusargs("load_cycles=%d", load_cycles) || !$value$plusargs("capture_edges=%d", capture_edges) ||
          !$value$plusargs("loads=%s", loads_file) || !$value$plusargs("phases=%s", phases_file))
        $fatal(1, "scan_shift_tb needs +load_cycles, +capture_edges, +loads and +phases with +tests");
      if (tests < 1 || tests > MAX_TESTS || capture_edges < 1 || capture_edges > MAX_EDGES ||
          load_cycles < 1 || tests * load_cycles > MAX_CYCLES)
        $fatal(1, "scan_shift_tb: load and capture sizes out of range");
      $readmemb(loads_file, loads, 0, tests * load_cycles - 1);
      $readmemb(phases_file, phases, 0, tests - 1);
    end
    for (int test = 0; test < tests; test++) begin
      scan_en = 1'b1;
      for (int cycle = 0; cycle < load_cycles; cycle++) begin
        scan_in = loads[test * load_cycles + cycle];
        ctl_phase = cycle[0];
        #(HALF_PERIOD_NS) clk = 1'b1;
        #(HALF_PERIOD_NS) clk = 1'b0;
      end
      $display("LOAD %0d %b", test, probe_register);

      scan_en = 1'b0;
      ctl_phase = phases[test][0];
      window_rises = 0;
      window_unknowns = 0;
      capturing = 1'b1;
      #(HALF_PERIOD_NS);
      $display("EDGE %0d -1 %0d %0d", test, window_rises, window_unknowns);
      for (int edge_index = 0; edge_index < capture_edges; edge_index++) begin
        window_rises = 0;
        window_unknowns = 0;
        clk = 1'b1;
        #(CAPTURE_HALF_PERIOD_NS) clk = 1'b0;
        if (edge_index + 1 < capture_edges)
          ctl_phase = phases[test][edge_index + 1];
        #(CAPTURE_HALF_PERIOD_NS);
        $display("EDGE %0d %0d %0d %0d", test, edge_index, window_rises, window_unknowns);
      end
      capturing = 1'b0;
      #(HALF_PERIOD_NS);
    end
    $finish;
  end

endmodule
