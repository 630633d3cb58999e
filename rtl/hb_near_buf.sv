// The last NEAR_BYTES bytes of the stream in flops, with a byte select per lane.
module hb_near_buf #(
  parameter int NEAR_BYTES = hb_pkg::NEAR_BYTES
) (
  input  logic             clk,

  // beat one edge after the beat register
  input  logic [3:0]       select_start,   // first destination lane
  input  logic [7:0]       select_dist,    // distance, 1 to NEAR_BYTES
  input  logic [3:0]       select_slot,    // buffer slot of the destination word
  output logic [15:0][7:0] read_data,
  output logic [15:0]      read_poison,

  // bytes loaded into the staging register at the next edge
  input  logic [15:0]      match_first,    // lanes in the word of match_slot
  input  logic [15:0]      match_second,   // lanes in the word after it
  input  logic [3:0]       match_slot,
  input  logic [15:0][7:0] match_data,
  input  logic [15:0]      match_poison,
  input  logic [15:0]      literal_first,  // lanes in the word of literal_slot
  input  logic [15:0]      literal_second, // lanes in the word after it
  input  logic [3:0]       literal_slot,
  input  logic [15:0][7:0] literal_data,
  input  logic [15:0]      literal_poison
);

  // The buffer holds NEAR_BYTES / 16 aligned words in a ring, one slot per
  // word in stream order, and byte o of a word is lane o mod 16 of its slot.
  // Lanes are overwritten one by one as the next word arrives, so the buffer
  // always holds exactly the last NEAR_BYTES bytes. The 16 source bytes of a
  // beat lie in two neighbouring words, so each lane picks one of 32 bytes
  // once those two words are chosen.
  localparam int SLOTS = NEAR_BYTES / 16;

  // Window lane of each destination lane for a distance d below 16 and a
  // first lane s, indexed {lane, d, s}: the beat repeats the d bytes before
  // lane s of its own word.
  function automatic logic [15:0][255:0][4:0] repeats();
    for (int lane = 0; lane < 16; lane++) begin
      for (int d = 0; d < 16; d++) begin
        for (int s = 0; s < 16; s++) begin
          repeats[lane][16 * d + s] = (d == 0) ? 5'd0 : 5'(16 + s - d + (((lane - s) & 15) % d));
        end
      end
    end
  endfunction

  localparam logic [15:0][255:0][4:0] REPEAT = repeats();

  logic [SLOTS-1:0][15:0][7:0] ring_data;
  logic [SLOTS-1:0][15:0]      ring_poison;
  logic [SLOTS-1:0]            upper_q;      // slot of lanes 16 to 31 of the window
  logic [SLOTS-1:0]            lower_q;      // slot of lanes 0 to 15
  logic [15:0][4:0]            index_q;
  logic [SLOTS-1:0]            upper;
  logic [SLOTS-1:0]            lower;
  logic [15:0][4:0]            index;

  // SELECT, ONE CYCLE AHEAD
  always_comb begin
    logic [3:0] words_back;
    logic [3:0] bytes_back;
    logic       shift;
    logic [4:0] slot_diff;
    logic [3:0] upper_slot;
    logic [3:0] lower_slot;

    // The window moves one word up when the first source byte lies in the
    // word d div 16 back, since a beat that runs into the next word then
    // reads the word after that one.
    words_back = select_dist[7:4];
    bytes_back = select_dist[3:0];
    shift = (words_back != 4'd0) & (select_start >= bytes_back);
    slot_diff = {1'b0, select_slot} + 5'(shift) - {1'b0, words_back};
    upper_slot = slot_diff[4] ? 4'(slot_diff + 5'(SLOTS)) : slot_diff[3:0];
    lower_slot = (upper_slot == 4'd0) ? 4'(SLOTS - 1) : upper_slot - 4'd1;
    for (int s = 0; s < SLOTS; s++) begin
      upper[s] = (upper_slot == 4'(s));
      lower[s] = (lower_slot == 4'(s));
    end

    // Below 16 the beat repeats its own source, which lies in the word
    // before the destination and in the lanes already made of its own word.
    for (int lane = 0; lane < 16; lane++) begin
      if (words_back != 4'd0) begin
        index[lane] = (5'(16 + lane) - {1'b0, bytes_back}) ^ {(4'(lane) < select_start) ^ shift, 4'd0};
      end else begin
        index[lane] = REPEAT[lane][{bytes_back, select_start}];
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_q <= upper;
    lower_q <= lower;
    index_q <= index;
  end

  // READ
  always_comb begin
    logic [31:0][7:0] window_data;
    logic [31:0]      window_poison;

    window_data = '0;
    window_poison = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int lane = 0; lane < 16; lane++) begin
        window_data[lane] = window_data[lane] | (ring_data[s][lane] & {8{lower_q[s]}});
        window_poison[lane] = window_poison[lane] | (ring_poison[s][lane] & lower_q[s]);
        window_data[16 + lane] = window_data[16 + lane] | (ring_data[s][lane] & {8{upper_q[s]}});
        window_poison[16 + lane] = window_poison[16 + lane] | (ring_poison[s][lane] & upper_q[s]);
      end
    end
    for (int lane = 0; lane < 16; lane++) begin
      read_data[lane] = window_data[index_q[lane]];
      read_poison[lane] = window_poison[index_q[lane]];
    end
  end

  // WRITE
  logic [3:0] next_slot;
  logic [3:0] match_next_slot;

  assign next_slot = (literal_slot == 4'(SLOTS - 1)) ? 4'd0 : literal_slot + 4'd1;
  assign match_next_slot = (match_slot == 4'(SLOTS - 1)) ? 4'd0 : match_slot + 4'd1;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if ((match_first[lane] && match_slot == 4'(s)) || (match_second[lane] && match_next_slot == 4'(s))) begin
          ring_data[s][lane] <= match_data[lane];
          ring_poison[s][lane] <= match_poison[lane];
        end else if ((literal_first[lane] && literal_slot == 4'(s)) || (literal_second[lane] && next_slot == 4'(s))) begin
          ring_data[s][lane] <= literal_data[lane];
          ring_poison[s][lane] <= literal_poison[lane];
        end
      end
    end
  end

endmodule
