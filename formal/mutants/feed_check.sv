// The staging register driven by its own sequencer, with every other input free.
`include "fourth_word.svh"

module feed_check (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          token_valid,
  input  logic [hb_pkg::TOKEN_BITS-1:0] token,
  input  logic                          room,
  input  logic [15:0][7:0]              bank_lanes,
  input  logic [15:0]                   bank_poison,
  input  logic [15:0][7:0]              near_lanes,
  input  logic [15:0]                   near_poison
);

  // SEQUENCER
  logic             read_edge;
  logic [2:0]       base_seq;
  logic             retiring;
  logic             end_busy;
  logic             match_valid;
  logic             match_far;
  logic             match_near;
  logic [3:0]       match_start;
  logic [4:0]       match_count;
  logic             match_last;
  logic [1:0]       match_word;
  logic [3:0]       match_slot;
  logic [7:0]       match_dist;
  logic             literal_valid;
  logic [3:0]       literal_count;
  logic [63:0]      literal_data;
  logic             literal_poison;
  logic             literal_last;
  logic [3:0]       literal_start;
  logic [1:0]       literal_word;
  logic [3:0]       literal_slot;
  logic             literal_tail;

  hb_copy_seq u_copy_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .token_valid    (token_valid),
    .token          (token),
    .take           (),
    .base_seq       (base_seq),
    .retiring       (retiring),
    .end_busy       (end_busy),
    .read_edge      (read_edge),
    .bank_read      (),
    .bank_row       (),
    .match_valid    (match_valid),
    .match_far      (match_far),
    .match_near     (match_near),
    .match_start    (match_start),
    .match_count    (match_count),
    .match_last     (match_last),
    .match_word     (match_word),
    .match_slot     (match_slot),
    .match_rotate   (),
    .match_dist     (match_dist),
    .literal_valid  (literal_valid),
    .literal_count  (literal_count),
    .literal_data   (literal_data),
    .literal_poison (literal_poison),
    .literal_last   (literal_last),
    .literal_start  (literal_start),
    .literal_word   (literal_word),
    .literal_slot   (literal_slot),
    .literal_tail   (literal_tail),
    .protocol_error ()
  );

  // STAGING REGISTER
  hb_stage u_stage (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_edge           (read_edge),
    .match_valid         (match_valid),
    .match_far           (match_far),
    .match_near          (match_near),
    .match_start         (match_start),
    .match_count         (match_count),
    .match_last          (match_last),
    .match_word          (match_word),
    .match_slot          (match_slot),
    .match_dist          (match_dist),
    .literal_valid       (literal_valid),
    .literal_count       (literal_count),
    .literal_data        (literal_data),
    .literal_poison      (literal_poison),
    .literal_last        (literal_last),
    .literal_start       (literal_start),
    .literal_word        (literal_word),
    .literal_slot        (literal_slot),
    .literal_tail        (literal_tail),
    .bank_lanes          (bank_lanes),
    .bank_poison         (bank_poison),
    .near_lanes          (near_lanes),
    .near_poison         (near_poison),
    .base_seq            (base_seq),
    .retiring            (retiring),
    .end_busy            (end_busy),
    .near_select_start   (),
    .near_select_dist    (),
    .near_select_slot    (),
    .near_match_first    (),
    .near_match_second   (),
    .near_match_slot     (),
    .near_match_data     (),
    .near_match_poison   (),
    .near_literal_first  (),
    .near_literal_second (),
    .near_literal_slot   (),
    .near_literal_data   (),
    .near_literal_poison (),
    .bank_write          (),
    .bank_write_row      (),
    .bank_load           (),
    .bank_load_data      (),
    .bank_load_poison    (),
    .room                (room),
    .push                (),
    .push_data           (),
    .push_keep           (),
    .push_user           (),
    .push_last           (),
    .poison_event        (),
    .poison_offset       ()
  );

  // START FROM THE CORE RESET
  // The sequencer's open_seq resets to 7, not 0, so the first cycle is
  // held in reset.
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // OCCUPANCY INVARIANT
  // A word is issued at most three words past the oldest and lands four
  // edges later, so when the fourth word lands the oldest has been in place
  // for three cycles. In that time it passes a write edge, where it retires
  // if it is done and sent. Two done and sent words behind each other are
  // therefore found only within two cycles of a retire, and three never are.
  // The assertions below make the fourth-word property inductive.
`ifdef OCCUPANCY
  logic [1:0] steady;           // cycles since the last retire, up to 3
  logic [3:0] quiet;            // by age: done and sent, no empty last beat owed
  logic       split_sound;

  always_ff @(posedge clk) begin
    if (!rst_n || u_stage.retire) begin
      steady <= 2'd0;
    end else if (steady != 2'd3) begin
      steady <= steady + 2'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] s;
      s = u_stage.age_slot[k];
      quiet[k] = u_stage.filled[s] & u_stage.done[s] & !u_stage.unsent[s] & !u_stage.end_after[s];
    end
  end

  assign split_sound = !u_copy_seq.split_valid
                       || (u_copy_seq.split_remain != 16'd0
                           && u_copy_seq.split_final == (u_copy_seq.split_remain <= 16'd16));

  // ITEMS IN FLIGHT
  // Stage d of the beat and literal pipelines holds an item issued d edges
  // ago. Ages count words from the oldest word held.
  logic [2:0]      lead;        // age of the word of the last byte issued
  logic [3:1]      carry;       // an item with bytes
  logic [3:1]      carry_end;   // an end of stream without bytes
  logic [3:1]      carry_tail;
  logic [3:1]      carry_last;
  logic [3:1][1:0] carry_first;
  logic [3:1][1:0] carry_age;   // age of its last word
  logic [3:1][3:0] carry_start;
  logic [3:1][4:0] carry_stop;

  assign lead = u_copy_seq.open_seq - u_stage.base_seq;

  always_comb begin
    logic [1:0] old;
    old = u_stage.base_seq[1:0];

    carry[1] = u_stage.match_valid | (u_stage.literal_valid & (u_stage.literal_count != 4'd0));
    carry[2] = u_stage.read_valid | (u_stage.hold_valid & (u_stage.hold_count != 4'd0));
    carry[3] = u_stage.decode_valid | u_stage.land_in;
    carry_end[1] = u_stage.literal_valid & (u_stage.literal_count == 4'd0);
    carry_end[2] = u_stage.hold_valid & (u_stage.hold_count == 4'd0);
    carry_end[3] = u_stage.land_end;
    carry_tail[1] = u_stage.literal_tail;
    carry_tail[2] = u_stage.hold_tail;
    carry_tail[3] = u_stage.land_tail;
    carry_last[1] = u_stage.match_valid ? u_stage.match_last : u_stage.literal_last;
    carry_last[2] = u_stage.read_valid ? u_stage.read_last : u_stage.hold_last;
    carry_last[3] = u_stage.decode_valid ? u_stage.decode_last : u_stage.land_last;
    carry_first[1] = (u_stage.match_valid ? u_stage.match_word : u_stage.literal_word) - old;
    carry_first[2] = (u_stage.read_valid ? u_stage.read_word : u_stage.hold_word) - old;
    carry_first[3] = (u_stage.decode_valid ? u_stage.decode_word : u_stage.land_word) - old;
    carry_start[1] = u_stage.match_valid ? u_stage.match_start : u_stage.literal_start;
    carry_start[2] = u_stage.read_valid ? u_stage.read_start : u_stage.hold_start;
    carry_start[3] = u_stage.decode_valid ? u_stage.decode_start : u_stage.land_start;
    carry_stop[1] = u_stage.match_valid ? {1'b0, u_stage.match_start} + u_stage.match_count
                                        : {1'b0, u_stage.literal_start} + {1'b0, u_stage.literal_count};
    carry_stop[2] = u_stage.read_valid ? {1'b0, u_stage.read_start} + u_stage.read_count : u_stage.hold_end;
    carry_stop[3] = u_stage.decode_valid ? u_stage.match_end : u_stage.land_stop;
    for (int d = 1; d < 4; d++) begin
      carry_age[d] = carry_first[d] + 2'(carry_stop[d] > 5'd16);
    end
  end

  // NEXT BYTE
  // Word age and lane of the next byte, first after the words held and then
  // after each item in flight, oldest item first.
  logic [3:0][2:0] next_age;
  logic [3:0][3:0] next_lane;
  logic [3:1]      start_ok;

  always_comb begin
    next_age[0] = 3'd0;
    next_lane[0] = 4'd0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] s;
      s = u_stage.age_slot[k];
      if (u_stage.filled[s]) begin
        next_age[0] = u_stage.done[s] ? 3'(k + 1) : 3'(k);
        next_lane[0] = u_stage.done[s] ? 4'd0 : u_stage.present[s][3:0];
      end
    end

    for (int d = 3; d >= 1; d--) begin
      logic [2:0] age;
      logic [3:0] lane;
      age = next_age[3 - d];
      lane = next_lane[3 - d];
      start_ok[d] = 1'b1;
      if (carry[d]) begin
        start_ok[d] = ({1'b0, carry_first[d]} == age) && (carry_start[d] == lane);
        if (carry_stop[d] >= 5'd16) begin
          age = age + 3'd1;
        end
        lane = carry_stop[d][3:0];
        if (carry_last[d] && lane != 4'd0) begin
          age = age + 3'd1;
          lane = 4'd0;
        end
      end else if (carry_end[d]) begin
        start_ok[d] = carry_tail[d] || lane == 4'd0;
        if (lane != 4'd0) begin
          age = age + 3'd1;
          lane = 4'd0;
        end
      end
      next_age[4 - d] = age;
      next_lane[4 - d] = lane;
    end
  end

  always_comb begin
    if (started && rst_n) begin
      // WORD STATE
      for (int s = 0; s < 4; s++) begin
        assert (u_stage.present[s] <= 5'd16);
        assert (u_stage.sent[s] <= u_stage.present[s]);
        assert (!u_stage.end_after[s] || u_stage.filled[s]);
        assert (!u_stage.final_word[s] || u_stage.filled[s]);
        assert (!u_stage.handed[s] || (u_stage.filled[s] && u_stage.done[s]));
      end
      for (int k = 1; k < 4; k++) begin
        assert (!u_stage.filled[u_stage.age_slot[k]] || u_stage.filled[u_stage.age_slot[k - 1]]);
        assert (!u_stage.filled[u_stage.age_slot[k]] || u_stage.done[u_stage.age_slot[k - 1]]);
      end

      // ONE ITEM PER STAGE
      assert (!(u_stage.match_valid && u_stage.literal_valid));
      assert (!(u_stage.read_valid && u_stage.hold_valid));
      assert (!(u_stage.decode_valid && (u_stage.land_in || u_stage.land_end)));
      assert (!(u_stage.land_in && u_stage.land_end));
      assert (!u_stage.match_valid || read_edge);
      assert (!u_stage.read_valid || !read_edge);
      assert (!u_stage.decode_valid || read_edge);

      // ITEM FIELDS
      assert (split_sound);
      assert (!u_stage.match_valid || (u_stage.match_count != 5'd0 && u_stage.match_count <= 5'd16));
      assert (!u_stage.read_valid || (u_stage.read_count != 5'd0 && u_stage.read_count <= 5'd16));
      assert (!u_stage.decode_valid || (u_stage.decode_count != 5'd0 && u_stage.decode_count <= 5'd16));
      assert (!u_stage.literal_valid || u_stage.literal_count <= 4'd8);
      assert (!u_stage.literal_valid || u_stage.literal_count != 4'd0 || u_stage.literal_last);
      assert (!u_stage.hold_valid || u_stage.hold_count <= 4'd8);
      assert (!u_stage.hold_valid || u_stage.hold_count != 4'd0 || u_stage.hold_last);
      assert (!u_stage.land_in || (u_stage.land_stop > {1'b0, u_stage.land_start}
                                   && u_stage.land_stop <= {1'b0, u_stage.land_start} + 5'd8
                                   && u_stage.land_wraps == (u_stage.land_stop > 5'd16)));

      // STREAM ORDER
      for (int d = 1; d < 4; d++) begin
        assert (start_ok[d]);
      end
      assert (u_copy_seq.offset[3:0] == next_lane[3]);
      assert (lead == next_age[3] - 3'(next_lane[3] == 4'd0));

      // ROOM
      assert (lead <= 3'd3 || lead == 3'd7);
      for (int k = 0; k < 4; k++) begin
        assert (!u_stage.filled[u_stage.age_slot[k]] || (lead != 3'd7 && 3'(k) <= lead));
      end
      for (int d = 1; d < 4; d++) begin
        if (carry[d]) begin
          assert (lead != 3'd7);
          assert ({1'b0, carry_age[d]} <= lead);
          assert (carry_age[d] != 2'd3 || steady >= 2'(d - 1));
        end
      end
      assert (!u_stage.filled[u_stage.age_slot[3]] || steady == 2'd3);
      assert (!(quiet[0] && quiet[1]) || steady <= 2'd1);
    end
  end
`endif

  // PROPERTY
  always_comb begin
    if (started) begin
      assert (!`REACHES_FOURTH_WORD(u_stage));
    end
  end

endmodule
