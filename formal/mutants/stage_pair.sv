// Two copies of the staging register whose bank lanes may differ inside a core reset.
module stage_pair (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                read_edge,
  input  logic                match_valid,
  input  logic                match_far,
  input  logic                match_near,
  input  logic [3:0]          match_start,
  input  logic [4:0]          match_count,
  input  logic                match_last,
  input  logic [1:0]          match_word,
  input  logic [3:0]          match_slot,
  input  logic [7:0]          match_dist,
  input  logic                literal_valid,
  input  logic [3:0]          literal_count,
  input  logic [63:0]         literal_data,
  input  logic                literal_poison,
  input  logic                literal_last,
  input  logic [3:0]          literal_start,
  input  logic [1:0]          literal_word,
  input  logic [3:0]          literal_slot,
  input  logic                literal_tail,
  input  logic [15:0][7:0]    bank_lanes,
  input  logic [15:0]         bank_poison,
  input  logic [15:0][7:0]    other_lanes,
  input  logic [15:0]         other_poison,
  input  logic [15:0][7:0]    near_lanes,
  input  logic [15:0]         near_poison,
  input  logic                room
);

  // OUTPUTS OF BOTH
  logic [1:0][2:0]       base_seq;
  logic [1:0]            retiring;
  logic [1:0]            end_busy;
  logic [1:0][3:0]       near_select_start;
  logic [1:0][7:0]       near_select_dist;
  logic [1:0][3:0]       near_select_slot;
  logic [1:0][15:0]      near_match_first;
  logic [1:0][15:0]      near_match_second;
  logic [1:0][3:0]       near_match_slot;
  logic [1:0][15:0][7:0] near_match_data;
  logic [1:0][15:0]      near_match_poison;
  logic [1:0][15:0]      near_literal_first;
  logic [1:0][15:0]      near_literal_second;
  logic [1:0][3:0]       near_literal_slot;
  logic [1:0][15:0][7:0] near_literal_data;
  logic [1:0][15:0]      near_literal_poison;
  logic [1:0][7:0]       bank_write;
  logic [1:0][7:0][10:0] bank_write_row;
  logic [1:0][7:0]       bank_load;
  logic [1:0][7:0][31:0] bank_load_data;
  logic [1:0][7:0]       bank_load_poison;
  logic [1:0]            push;
  logic [1:0][127:0]     push_data;
  logic [1:0][15:0]      push_keep;
  logic [1:0][15:0]      push_user;
  logic [1:0]            push_last;
  logic [1:0]            poison_event;
  logic [1:0][63:0]      poison_offset;

  hb_stage first (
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
    .room                (room),
    .base_seq            (base_seq[0]),
    .retiring            (retiring[0]),
    .end_busy            (end_busy[0]),
    .near_select_start   (near_select_start[0]),
    .near_select_dist    (near_select_dist[0]),
    .near_select_slot    (near_select_slot[0]),
    .near_match_first    (near_match_first[0]),
    .near_match_second   (near_match_second[0]),
    .near_match_slot     (near_match_slot[0]),
    .near_match_data     (near_match_data[0]),
    .near_match_poison   (near_match_poison[0]),
    .near_literal_first  (near_literal_first[0]),
    .near_literal_second (near_literal_second[0]),
    .near_literal_slot   (near_literal_slot[0]),
    .near_literal_data   (near_literal_data[0]),
    .near_literal_poison (near_literal_poison[0]),
    .bank_write          (bank_write[0]),
    .bank_write_row      (bank_write_row[0]),
    .bank_load           (bank_load[0]),
    .bank_load_data      (bank_load_data[0]),
    .bank_load_poison    (bank_load_poison[0]),
    .push                (push[0]),
    .push_data           (push_data[0]),
    .push_keep           (push_keep[0]),
    .push_user           (push_user[0]),
    .push_last           (push_last[0]),
    .poison_event        (poison_event[0]),
    .poison_offset       (poison_offset[0])
  );

  hb_stage second (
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
    .bank_lanes          (other_lanes),
    .bank_poison         (other_poison),
    .near_lanes          (near_lanes),
    .near_poison         (near_poison),
    .room                (room),
    .base_seq            (base_seq[1]),
    .retiring            (retiring[1]),
    .end_busy            (end_busy[1]),
    .near_select_start   (near_select_start[1]),
    .near_select_dist    (near_select_dist[1]),
    .near_select_slot    (near_select_slot[1]),
    .near_match_first    (near_match_first[1]),
    .near_match_second   (near_match_second[1]),
    .near_match_slot     (near_match_slot[1]),
    .near_match_data     (near_match_data[1]),
    .near_match_poison   (near_match_poison[1]),
    .near_literal_first  (near_literal_first[1]),
    .near_literal_second (near_literal_second[1]),
    .near_literal_slot   (near_literal_slot[1]),
    .near_literal_data   (near_literal_data[1]),
    .near_literal_poison (near_literal_poison[1]),
    .bank_write          (bank_write[1]),
    .bank_write_row      (bank_write_row[1]),
    .bank_load           (bank_load[1]),
    .bank_load_data      (bank_load_data[1]),
    .bank_load_poison    (bank_load_poison[1]),
    .push                (push[1]),
    .push_data           (push_data[1]),
    .push_keep           (push_keep[1]),
    .push_user           (push_user[1]),
    .push_last           (push_last[1]),
    .poison_event        (poison_event[1]),
    .poison_offset       (poison_offset[1])
  );

  // BANK LANES IN A RESET
  // The lanes of the two copies may differ from the second cycle of a core
  // reset on. LANES_AT_RESET lets them differ one cycle earlier as well,
  // before the first edge of the reset.
  logic [3:0] reset_edges;  // edges in a row that saw the reset

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always_comb begin
`ifdef LANES_AT_RESET
    if (rst_n) begin
`else
    if (rst_n || reset_edges == '0) begin
`endif
      assume (other_lanes == bank_lanes);
      assume (other_poison == bank_poison);
    end
  end

  // Every control output in every cycle, and data where it is taken
  always_comb begin
    assert (base_seq[0] == base_seq[1]);
    assert (retiring[0] == retiring[1]);
    assert (end_busy[0] == end_busy[1]);
    assert (near_select_start[0] == near_select_start[1]);
    assert (near_select_dist[0] == near_select_dist[1]);
    assert (near_select_slot[0] == near_select_slot[1]);
    assert (near_match_first[0] == near_match_first[1]);
    assert (near_match_second[0] == near_match_second[1]);
    assert (near_match_slot[0] == near_match_slot[1]);
    for (int lane = 0; lane < 16; lane++) begin
      if (near_match_first[0][lane] || near_match_second[0][lane]) begin
        assert (near_match_data[0][lane] == near_match_data[1][lane]);
        assert (near_match_poison[0][lane] == near_match_poison[1][lane]);
      end
    end
    assert (near_literal_first[0] == near_literal_first[1]);
    assert (near_literal_second[0] == near_literal_second[1]);
    assert (near_literal_slot[0] == near_literal_slot[1]);
    assert (near_literal_data[0] == near_literal_data[1]);
    assert (near_literal_poison[0] == near_literal_poison[1]);
    assert (bank_write[0] == bank_write[1]);
    assert (bank_write_row[0] == bank_write_row[1]);
    assert (bank_load[0] == bank_load[1]);
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_load[0][bank]) begin
        assert (bank_load_data[0][bank] == bank_load_data[1][bank]);
        assert (bank_load_poison[0][bank] == bank_load_poison[1][bank]);
      end
    end
    assert (push[0] == push[1]);
    if (push[0]) begin
      assert (push_data[0] == push_data[1]);
      assert (push_keep[0] == push_keep[1]);
      assert (push_user[0] == push_user[1]);
      assert (push_last[0] == push_last[1]);
    end
    assert (poison_event[0] == poison_event[1]);
    if (poison_event[0]) begin
      assert (poison_offset[0] == poison_offset[1]);
    end
  end

endmodule
