// The error counters and a mutant of them behind the core reset synchronizer.
module count_miter (
  input  logic       clk,
  input  logic       rst_pin,
  input  logic [7:0] corrected,
  input  logic [7:0] uncorrectable,
  input  logic       protocol_error
);

  logic rst_n;

  core_reset u_reset (
    .clk     (clk),
    .rst_pin (rst_pin),
    .rst_n   (rst_n)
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
