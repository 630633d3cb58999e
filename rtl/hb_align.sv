// Rotates the corrected words of the eight banks onto the destination lanes.
module hb_align (
  input  logic             clk,
  input  logic [4:0]       rotate,       // of the beat in the beat register
  input  logic [3:0]       start,        // its first destination lane
  input  logic [7:0][31:0] bank_data,
  input  logic [7:0]       bank_poison,
  output logic [15:0][7:0] lane_data,
  output logic [15:0]      lane_poison
);

  // Lane j of the destination word takes byte (j + rotate) mod 32 of the
  // eight banks read as one 32-byte ring, bank b holding bytes 4b to 4b+3.
  // Lanes below the first lane belong to the next word, 16 bytes further on.
  logic [4:0]           read_rotate;    // beat whose words the banks read
  logic [4:0]           rotate_q;       // beat whose corrected words are held
  logic [3:0]           read_start;
  logic [3:0]           start_q;
  logic [7:0][3:0][7:0] turned;         // bank, lane mod 4

  always_ff @(posedge clk) begin
    read_rotate <= rotate;
    rotate_q <= read_rotate;
    read_start <= start;
    start_q <= read_start;
  end

  // BYTE TURN INSIDE EACH BANK WORD
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) begin
        logic [1:0] position;
        position = 2'(j) + rotate_q[1:0];
        turned[b][j] = bank_data[b][8 * position +: 8];
      end
    end
  end

  // BANK SELECT PER LANE
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [2:0] bank;
      logic       carry;
      carry = (3'(lane % 4) + 3'(rotate_q[1:0])) >= 3'd4;
      bank = 3'(lane / 4) + rotate_q[4:2] + 3'(carry) + ((4'(lane) < start_q) ? 3'd4 : 3'd0);
      lane_data[lane] = turned[bank][lane % 4];
      lane_poison[lane] = bank_poison[bank];
    end
  end

endmodule
