// The near buffer and a mutant of it side by side, with the same inputs.
module near_miter (
  input  logic             clk,
  input  logic [3:0]       select_start,
  input  logic [7:0]       select_dist,
  input  logic [3:0]       select_slot,
  input  logic [15:0]      match_first,
  input  logic [15:0]      match_second,
  input  logic [3:0]       match_slot,
  input  logic [15:0][7:0] match_data,
  input  logic [15:0]      match_poison,
  input  logic [15:0]      literal_first,
  input  logic [6:0]       literal_second,
  input  logic [3:0]       literal_slot,
  input  logic [15:0][7:0] literal_data,
  input  logic [15:0]      literal_poison
);

  // A literal has at most eight bytes and starts at lane 15 at the latest, so
  // it reaches lane 6 of the next word at most. The block-level check proves
  // this of the staging register's output.
  logic [15:0] second_lanes;

  assign second_lanes = {9'd0, literal_second};

  // OUTPUTS OF BOTH, ORIGINAL FIRST
  logic [1:0][15:0][7:0] read_data;
  logic [1:0][15:0]      read_poison;

  hb_near_buf original (
    .clk            (clk),
    .select_start   (select_start),
    .select_dist    (select_dist),
    .select_slot    (select_slot),
    .read_data      (read_data[0]),
    .read_poison    (read_poison[0]),
    .match_first    (match_first),
    .match_second   (match_second),
    .match_slot     (match_slot),
    .match_data     (match_data),
    .match_poison   (match_poison),
    .literal_first  (literal_first),
    .literal_second (second_lanes),
    .literal_slot   (literal_slot),
    .literal_data   (literal_data),
    .literal_poison (literal_poison)
  );

  hb_near_buf_mutant mutant (
    .clk            (clk),
    .select_start   (select_start),
    .select_dist    (select_dist),
    .select_slot    (select_slot),
    .read_data      (read_data[1]),
    .read_poison    (read_poison[1]),
    .match_first    (match_first),
    .match_second   (match_second),
    .match_slot     (match_slot),
    .match_data     (match_data),
    .match_poison   (match_poison),
    .literal_first  (literal_first),
    .literal_second (second_lanes),
    .literal_slot   (literal_slot),
    .literal_data   (literal_data),
    .literal_poison (literal_poison)
  );

  always_comb begin
    assert (read_data[0] == read_data[1]);
    assert (read_poison[0] == read_poison[1]);
  end

endmodule
