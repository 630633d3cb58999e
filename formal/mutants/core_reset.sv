// The core reset pin, held to its minimum length, and its synchronizer.
module core_reset (
  input  logic clk,
  input  logic rst_pin,
  output logic rst_n
);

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

endmodule
