// One bank and a mutant of it behind the core reset synchronizer, with the macros cut out.
module bank_miter (
  input  logic        clk,
  input  logic        rst_pin,
  input  logic        read,
  input  logic [10:0] read_row,
  input  logic        write,
  input  logic [10:0] write_row,
  input  logic        load,
  input  logic [31:0] load_data,
  input  logic        load_poison,
  input  logic        inject,
  input  logic [31:0] inject_data,
  input  logic [6:0]  inject_check
);

  logic rst_n;

  core_reset u_reset (
    .clk     (clk),
    .rst_pin (rst_pin),
    .rst_n   (rst_n)
  );

  // BANK CONTROLS AS THE BLOCK DRIVES THEM
  // bank_idle_in_reset proves both in the whole block: reads and writes take
  // alternate edges, and from the second cycle of a core reset on there are
  // neither.
  logic [3:0] reset_edges;  // edges in a row that saw the synchronized reset

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always_comb begin
    if (rst_n) begin
      assume (!(read && write));
    end
    if (reset_edges != '0 && !rst_n) begin
      assume (!read && !write);
    end
  end

  // BOTH BANKS, ORIGINAL FIRST
  logic [1:0][31:0] read_data;
  logic [1:0]       read_poison;
  logic [1:0]       corrected;
  logic [1:0]       uncorrectable;
  logic [1:0]       injected;

  hb_bank original (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (read),
    .read_row      (read_row),
    .write         (write),
    .write_row     (write_row),
    .load          (load),
    .load_data     (load_data),
    .load_poison   (load_poison),
    .inject        (inject),
    .inject_data   (inject_data),
    .inject_check  (inject_check),
    .read_data     (read_data[0]),
    .read_poison   (read_poison[0]),
    .corrected     (corrected[0]),
    .uncorrectable (uncorrectable[0]),
    .injected      (injected[0])
  );

  hb_bank_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (read),
    .read_row      (read_row),
    .write         (write),
    .write_row     (write_row),
    .load          (load),
    .load_data     (load_data),
    .load_poison   (load_poison),
    .inject        (inject),
    .inject_data   (inject_data),
    .inject_check  (inject_check),
    .read_data     (read_data[1]),
    .read_poison   (read_poison[1]),
    .corrected     (corrected[1]),
    .uncorrectable (uncorrectable[1]),
    .injected      (injected[1])
  );

  // MACROS
  // Both macros give the same word, as in a proof with the macros cut out.
  // Their pins may differ only by one read in the cycle after the first edge
  // of a reset, which read_q does not count. The macro model gives no word
  // after an idle edge, so that read can change read_data only in the cycle
  // after the third edge of the reset, and bank_lanes_in_reset shows that
  // the staging register takes no bank lane in that cycle.
  always_comb begin
    assume (original.raw == mutant.raw);
  end

  always_comb begin
    assert (original.write_q == mutant.write_q);
    assert (original.address_q == mutant.address_q);
    assert (original.write_data_q == mutant.write_data_q);
    assert (original.write_poison_q == mutant.write_poison_q);
    assert (original.inject_q == mutant.inject_q);
    if (reset_edges != 4'd1) begin
      assert (original.enable_q == mutant.enable_q);
    end
    if (original.enable_q != mutant.enable_q) begin
      assert (!mutant.write_q);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (read_data[0] == read_data[1]);
    assert (read_poison[0] == read_poison[1]);
    assert (corrected[0] == corrected[1]);
    assert (uncorrectable[0] == uncorrectable[1]);
    assert (injected[0] == injected[1]);
  end

endmodule
