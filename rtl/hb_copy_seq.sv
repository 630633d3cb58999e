// Decodes tokens, splits matches into beats and schedules the bank reads.
module hb_copy_seq #(
  parameter int NEAR_BYTES = hb_pkg::NEAR_BYTES
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // token register
  input  logic                          token_valid,
  input  logic [hb_pkg::TOKEN_BITS-1:0] token,
  output logic                          take,

  // staging register
  input  logic [2:0]                    base_seq,       // oldest word held
  input  logic                          retiring,       // it leaves at the coming edge
  input  logic                          end_busy,       // an empty last beat is owed

  output logic                          read_edge,      // the banks read at the coming edge

  // bank reads, taken into the bank registers at the coming edge
  output logic [7:0]                    bank_read,
  output logic [7:0][10:0]              bank_row,

  // beat register: match beat
  output logic                          match_valid,
  output logic                          match_far,      // read from the banks
  output logic                          match_near,     // read from the near buffer
  output logic [3:0]                    match_start,    // first destination lane
  output logic [4:0]                    match_count,
  output logic                          match_last,
  output logic [1:0]                    match_word,     // staging word, seq mod 4
  output logic [3:0]                    match_slot,
  output logic [4:0]                    match_rotate,
  output logic [7:0]                    match_dist,

  // beat register: literal token, or the end of a stream with no bytes
  output logic                          literal_valid,
  output logic [3:0]                    literal_count,
  output logic [63:0]                   literal_data,
  output logic                          literal_poison,
  output logic                          literal_last,
  output logic [3:0]                    literal_start,
  output logic [1:0]                    literal_word,   // staging word of the first byte, or of the last byte made
  output logic [3:0]                    literal_slot,
  output logic                          literal_tail,   // the stream made bytes before this end

  output logic                          protocol_error
);

  import hb_pkg::*;

  localparam int SLOTS = NEAR_BYTES / 16;

  // SEQUENCER STATE
  logic [15:0] offset;          // stream offset of the next byte, modulo 65536
  logic        offset_wide;     // the stream offset has passed 65535
  logic [2:0]  open_seq;        // word of the last byte issued
  logic [3:0]  open_slot;
  logic        split_valid;
  logic        split_final;     // the next beat ends the match
  logic [15:0] split_remain;
  logic [15:0] split_dist;      // distance minus one
  logic [13:0] split_source;    // first source word of the next beat
  logic [10:0] split_row_up;
  logic        split_last;
  logic        split_far;
  logic        split_near;

  // TOKEN FIELDS
  logic        is_match;
  logic        is_last;
  logic [3:0]  count;
  logic [15:0] length;
  logic [15:0] dist_m1;

  assign is_match = token[TOK_MATCH];
  assign is_last = token[TOK_LAST];
  assign count = token[TOK_COUNT +: 4];
  assign length = token[TOK_LENGTH +: 16];
  assign dist_m1 = token[TOK_DIST +: 16];

  // DESTINATION
  logic [3:0] start;
  logic       new_word;
  logic [2:0] first_seq;
  logic [3:0] first_slot;
  logic [3:0] after_slot;

  assign start = offset[3:0];
  assign new_word = (start == 4'd0);
  assign first_seq = open_seq + 3'(new_word);
  assign first_slot = !new_word ? open_slot : (open_slot == 4'(SLOTS - 1)) ? 4'd0 : open_slot + 4'd1;
  assign after_slot = (first_slot == 4'(SLOTS - 1)) ? 4'd0 : first_slot + 4'd1;

  // MATCH BEAT
  logic [15:0] beat_dist;
  logic [15:0] beat_remain;
  logic [14:0] token_source;    // in words, with the carry on top
  logic [10:0] token_row_up;
  logic [13:0] source;
  logic [10:0] row_up;
  logic        reach_ok;
  logic        token_far;
  logic        token_near;
  logic        beat_wraps;
  logic        token_final;
  logic        beat_final;
  logic        beat_far;
  logic [4:0]  beat_count;
  logic [2:0]  last_open;
  logic [2:0]  last_final;
  logic [2:0]  last_word;
  logic [2:0]  span;

  assign beat_dist = split_valid ? split_dist : dist_m1;
  assign beat_remain = split_valid ? split_remain : length;

  // The source is the offset minus the distance, and its carry says that
  // the match stays inside the stream. Banks below the first word read the
  // next row. Later beats of a match take both from registers, so the bank
  // addresses wait for one adder at most.
  assign token_source = 15'(({1'b0, offset} + {1'b0, ~dist_m1}) >> 2);
  assign token_row_up = 11'((offset + ~dist_m1 + 16'd32) >> 5);
  assign source = split_valid ? split_source : token_source[13:0];
  assign row_up = split_valid ? split_row_up : token_row_up;
  assign reach_ok = token_source[14] | offset_wide;
  assign token_far = reach_ok & (dist_m1 >= 16'(NEAR_BYTES));
  assign token_near = reach_ok & (dist_m1 < 16'(NEAR_BYTES));
  assign beat_far = split_valid ? split_far : token_far;

  // A beat carries 16 bytes from any destination lane, so it may run into
  // the next word as a literal does.
  assign token_final = (length[15:5] == 11'd0) & (length[4:0] <= 5'd16);
  assign beat_final = split_valid ? split_final : token_final;
  assign beat_count = beat_final ? beat_remain[4:0] : 5'd16;
  assign beat_wraps = ({1'b0, start} + beat_count) > 5'd16;

  // Banks from the first source word to the last, taken from five-bit sums
  // beside the source adder so that the bank enables stay shallow.
  assign last_open = 3'((offset[4:0] + 5'd15 + ~beat_dist[4:0]) >> 2);
  assign last_final = 3'((offset[4:0] + ~beat_dist[4:0] + (beat_remain[4:0] - 5'd1)) >> 2);
  assign last_word = beat_final ? last_final : last_open;
  assign span = last_word - source[2:0];

  // LITERAL
  logic [3:0] literal_bytes;
  logic       literal_item;
  logic       literal_error;
  logic       end_only;
  logic       wraps;

  assign literal_bytes = is_match ? 4'd0 : (count > 4'd8) ? 4'd8 : count;
  assign end_only = (literal_bytes == 4'd0) & is_last;
  assign literal_item = (literal_bytes != 4'd0) | is_last;
  assign literal_error = is_match | (count > 4'd8) | ((count == 4'd0) & ~is_last);
  assign wraps = ({1'b0, start} + {1'b0, literal_bytes}) > 5'd16;

  // ISSUE
  // Match beats go into the beat register at the edge before a read slot.
  // Every item waits until its last word is at most three past the oldest
  // word that the staging register holds after the coming edge.
  logic match_try;
  logic literal_try;
  logic       item_wraps;         // the item runs into the next word
  logic [2:0] last_seq;
  logic [2:0] ahead;
  logic room_ok;
  logic end_blocked;
  logic issue_match;
  logic issue_literal;

  assign match_try = split_valid | (token_valid & is_match & (length != 16'd0));
  assign literal_try = ~split_valid & token_valid & (~is_match | (length == 16'd0));
  assign item_wraps = (literal_try & wraps) | (match_try & beat_wraps);
  assign last_seq = first_seq + 3'(item_wraps);
  assign ahead = last_seq - base_seq;
  assign room_ok = ~ahead[2] | ((ahead == 3'd4) & retiring);

  // Only one empty last beat is owed at a time
  assign end_blocked = end_busy | (literal_valid & (literal_count == 4'd0) & literal_last);

  assign issue_match = match_try & ~read_edge & room_ok;
  assign issue_literal = literal_try & ((literal_bytes != 4'd0) ? room_ok : ~(end_only & end_blocked));
  assign take = issue_literal | (issue_match & ~split_valid);

  // BANK READS
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] step;
      step = 3'(b) - source[2:0];
      bank_row[b] = (3'(b) < source[2:0]) ? row_up : source[13:3];
      bank_read[b] = issue_match & beat_far & (step <= span);
    end
  end

  // STREAM OFFSET AND WORDS
  logic [4:0]  issued;
  logic        stream_end;
  logic [16:0] offset_sum;

  assign issued = issue_match ? beat_count : issue_literal ? {1'b0, literal_bytes} : 5'd0;
  assign stream_end = (issue_match & beat_final & (split_valid ? split_last : is_last)) | (issue_literal & is_last);
  assign offset_sum = {1'b0, offset} + {12'd0, issued};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      offset_wide <= 1'b0;
      open_seq <= 3'd7;
      open_slot <= '0;
      read_edge <= 1'b1;
    end else begin
      read_edge <= ~read_edge;
      if (stream_end) begin
        offset <= '0;
        offset_wide <= 1'b0;
      end else begin
        offset <= offset_sum[15:0];
        offset_wide <= offset_wide | offset_sum[16];
      end
      if (issued != 5'd0) begin
        open_seq <= last_seq;
        open_slot <= item_wraps ? after_slot : first_slot;
      end
    end
  end

  // SPLIT MATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (issue_match) begin
      split_valid <= ~beat_final;
    end
  end

  logic [15:0] remain_next;
  logic [15:0] next_start;

  assign remain_next = beat_remain - 16'd16;
  assign next_start = offset + 16'd16;

  always_ff @(posedge clk) begin
    if (issue_match) begin
      split_remain <= remain_next;
      split_final <= (remain_next <= 16'd16);
      split_source <= 14'((next_start + ~beat_dist) >> 2);
      split_row_up <= 11'((next_start + ~beat_dist + 16'd32) >> 5);
      if (!split_valid) begin
        split_dist <= dist_m1;
        split_last <= is_last;
        split_far <= token_far;
        split_near <= token_near;
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      literal_valid <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      match_valid <= issue_match;
      literal_valid <= issue_literal & literal_item;
      protocol_error <= (issue_literal & literal_error) | (issue_match & ~split_valid & ~reach_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_match) begin
      match_far <= beat_far;
      match_near <= split_valid ? split_near : token_near;
      match_start <= start;
      match_count <= beat_count;
      match_last <= beat_final & (split_valid ? split_last : is_last);
      match_word <= first_seq[1:0];
      match_slot <= first_slot;
      match_rotate <= {offset[4], 4'd0} - beat_dist[4:0] - 5'd1;
      match_dist <= beat_dist[7:0] + 8'd1;
    end
    if (issue_literal) begin
      literal_count <= literal_bytes;
      literal_data <= token[63:0];
      literal_poison <= (count > 4'd8);
      literal_last <= is_last;
      literal_start <= start;
      literal_word <= end_only ? open_seq[1:0] : first_seq[1:0];
      literal_slot <= first_slot;
      literal_tail <= (offset != 16'd0) | offset_wide;
    end
  end

endmodule
