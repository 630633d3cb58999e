// The error counters and a mutant of them behind the core reset synchronizer.
module count_miter (
  input  logic       clk,
  input  logic       rst_pin,
  input  logic [7:0] corrected,
  input  logic [7:0] uncorrectable,
  input  logic       protocol_error
);

  // RESET AT ITS MINIMUM LENGTH
  // The Mataro-HB interface, section Resets, holds rst_n low for at least
  // 4 clk cycles, and at power-up for at least 8. SHORT_RESET lets it rise
  // after one cycle, below that minimum.
`ifdef SHORT_RESET
  localparam int MIN_LOW = 1;
`else
  localparam int MIN_LOW = 4;
`endif

  logic [3:0] low_edges;  // edges that sampled rst_pin low in a row
  logic [3:0] age;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (rst_pin) begin
      low_edges <= '0;
    end else if (low_edges != 4'd8) begin
      low_edges <= low_edges + 4'd1;
    end
    if (age != 4'd8) begin
      age <= age + 4'd1;
    end
  end

  always_comb begin
    if (age != 4'd8) begin
      assume (!rst_pin);
    end
    if (low_edges != '0 && low_edges < 4'(MIN_LOW)) begin
      assume (!rst_pin);
    end
  end

  hb_rst_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .rst_n_out (rst_n)
  );

  // BOTH COUNTERS, ORIGINAL FIRST
  logic [1:0][15:0] corr_count;
  logic [1:0][15:0] uncorr_count;
  logic [1:0][15:0] proto_count;

  hb_err_count original (
    .clk            (clk),
    .rst_n          (rst_n),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable),
    .protocol_error (protocol_error),
    .corr_count     (corr_count[0]),
    .uncorr_count   (uncorr_count[0]),
    .proto_count    (proto_count[0])
  );

  hb_err_count_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable),
    .protocol_error (protocol_error),
    .corr_count     (corr_count[1]),
    .uncorr_count   (uncorr_count[1]),
    .proto_count    (proto_count[1])
  );

  always_comb begin
    assert (corr_count[0] == corr_count[1]);
    assert (uncorr_count[0] == uncorr_count[1]);
    assert (proto_count[0] == proto_count[1]);
  end

endmodule
