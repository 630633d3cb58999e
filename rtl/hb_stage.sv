// Staging register of four aligned words feeding the output, the banks and the near buffer.
module hb_stage (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  read_edge,         // the banks read at the coming edge

  // beat register: match beat
  input  logic                  match_valid,
  input  logic                  match_far,
  input  logic                  match_near,
  input  logic [3:0]            match_start,
  input  logic [4:0]            match_count,
  input  logic                  match_last,
  input  logic [1:0]            match_word,        // staging word of the beat
  input  logic [3:0]            match_slot,
  input  logic [7:0]            match_dist,

  // beat register: literal or end of stream
  input  logic                  literal_valid,
  input  logic [3:0]            literal_count,
  input  logic [63:0]           literal_data,
  input  logic                  literal_poison,
  input  logic                  literal_last,
  input  logic [3:0]            literal_start,
  input  logic [1:0]            literal_word,      // staging word of the first byte
  input  logic [3:0]            literal_slot,
  input  logic                  literal_tail,

  // bytes of the landing match beat
  input  logic [15:0][7:0]      bank_lanes,
  input  logic [15:0]           bank_poison,
  input  logic [15:0][7:0]      near_lanes,
  input  logic [15:0]           near_poison,

  // sequencer
  output logic [2:0]            base_seq,
  output logic                  retiring,
  output logic                  end_busy,

  // near buffer
  output logic [3:0]            near_select_start,
  output logic [7:0]            near_select_dist,
  output logic [3:0]            near_select_slot,
  output logic [15:0]           near_match_first,
  output logic [15:0]           near_match_second,
  output logic [3:0]            near_match_slot,
  output logic [15:0][7:0]      near_match_data,
  output logic [15:0]           near_match_poison,
  output logic [15:0]           near_literal_first,
  output logic [15:0]           near_literal_second,
  output logic [3:0]            near_literal_slot,
  output logic [15:0][7:0]      near_literal_data,
  output logic [15:0]           near_literal_poison,

  // banks
  output logic [7:0]            bank_write,        // the bank writes at the edge after the coming one
  output logic [7:0][10:0]      bank_write_row,
  output logic [7:0]            bank_load,
  output logic [7:0][31:0]      bank_load_data,
  output logic [7:0]            bank_load_poison,
  output logic [7:0]            bank_pending,      // loaded words the macros have not stored yet

  // output register
  input  logic                  room,
  output logic                  push,
  output logic [127:0]          push_data,
  output logic [15:0]           push_keep,
  output logic [15:0]           push_user,
  output logic                  push_last,

  // first poisoned byte of the bytes loaded at an edge
  output logic                  poison_event,
  output logic [63:0]           poison_offset
);

  // A word sits in slot seq mod 4 and is filled from lane 0 up, so present
  // and sent count its bytes. Slot base_seq[1:0] holds the oldest word.

  // READ STAGE AND DECODE STAGE
  // Every match beat lands from the decode stage, three edges after the beat
  // register: a bank beat while the banks hold its corrected words, a near
  // beat while the near buffer reads with the select made in the read stage.
  // Match beats are two edges apart, so at most one of them lands at an edge.
  logic       read_valid;
  logic       read_far;
  logic       read_near;
  logic [3:0] read_start;
  logic [4:0] read_count;
  logic       read_last;
  logic [1:0] read_word;
  logic [3:0] read_slot;
  logic [7:0] read_dist;
  logic       decode_valid;
  logic       decode_far;
  logic       decode_near;
  logic [3:0] decode_start;
  logic [4:0] decode_count;
  logic       decode_last;
  logic [1:0] decode_word;
  logic [3:0] decode_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      read_valid <= match_valid;
      decode_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      read_far <= match_far;
      read_near <= match_near;
      read_start <= match_start;
      read_count <= match_count;
      read_last <= match_last;
      read_word <= match_word;
      read_slot <= match_slot;
      read_dist <= match_dist;
    end
    if (read_valid) begin
      decode_far <= read_far;
      decode_near <= read_near;
      decode_start <= read_start;
      decode_count <= read_count;
      decode_last <= read_last;
      decode_word <= read_word;
      decode_slot <= read_slot;
    end
  end

  logic       stage_valid;
  logic       stage_far;
  logic       stage_near;
  logic [3:0] stage_start;
  logic [4:0] stage_count;
  logic       stage_last;
  logic [1:0] stage_word;
  logic [3:0] stage_slot;

  assign stage_valid = decode_valid;
  assign stage_far = decode_far;
  assign stage_near = decode_near;
  assign stage_start = decode_start;
  assign stage_count = decode_count;
  assign stage_last = decode_last;
  assign stage_word = decode_word;
  assign stage_slot = decode_slot;

  assign near_select_start = read_start;
  assign near_select_dist = read_dist;
  assign near_select_slot = read_slot;

  // LITERAL DELAY
  // A literal lands three edges after the beat register, like a match beat,
  // so that no kind of item has to wait for another to keep stream order.
  // Its lanes and end are worked out in the hold stage.
  logic        hold_valid;
  logic [3:0]  hold_count;
  logic [63:0] hold_data;
  logic        hold_poison;
  logic        hold_last;
  logic [3:0]  hold_start;
  logic [1:0]  hold_word;
  logic [3:0]  hold_slot;
  logic        hold_tail;
  logic [4:0]  hold_end;

  assign hold_end = {1'b0, hold_start} + {1'b0, hold_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= literal_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (literal_valid) begin
      hold_count <= literal_count;
      hold_data <= literal_data;
      hold_poison <= literal_poison;
      hold_last <= literal_last;
      hold_start <= literal_start;
      hold_word <= literal_word;
      hold_slot <= literal_slot;
      hold_tail <= literal_tail;
    end
  end

  logic        land_in;        // a literal with bytes lands at the coming edge
  logic        land_end;       // an end of stream without bytes lands
  logic [63:0] land_data;
  logic        land_poison;
  logic        land_last;
  logic [3:0]  land_start;
  logic [4:0]  land_stop;      // lane after the last byte, in the word of land_word
  logic        land_wraps;
  logic [1:0]  land_word;
  logic [3:0]  land_slot;
  logic        land_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_in <= 1'b0;
      land_end <= 1'b0;
    end else begin
      land_in <= hold_valid & (hold_count != 4'd0);
      land_end <= hold_valid & (hold_count == 4'd0) & hold_last;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      land_data <= hold_data;
      land_poison <= hold_poison;
      land_last <= hold_last;
      land_start <= hold_start;
      land_stop <= hold_end;
      land_wraps <= hold_end > 5'd16;
      land_word <= hold_word;
      land_slot <= hold_slot;
      land_tail <= hold_tail;
    end
  end

  // WORD STATE
  logic [3:0][4:0]       present;
  logic [3:0][4:0]       sent;
  logic [3:0]            aged;         // the oldest unsent byte has waited one edge
  logic [3:0]            handed;       // copied into the bank write registers
  logic [3:0]            final_word;   // holds the last byte of its stream
  logic [3:0]            end_after;    // an empty last beat follows this word
  logic [3:0][15:0][7:0] word_data;
  logic [3:0][15:0]      word_poison;
  logic                  end_owed;     // an empty last beat is owed now
  logic [59:0]           base_line;    // stream offset of the oldest word, over 16
  logic [7:0]            pending;      // bank write register holds an unwritten word
  logic [1:0][10:0]      pending_row;

  logic [1:0]      old_slot;
  logic [3:0][1:0] age_slot;           // slot of the word k places after the oldest
  logic [3:0]      unsent;
  logic [3:0]      done;
  logic [3:0]      filled;

  assign old_slot = base_seq[1:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      age_slot[k] = old_slot + 2'(k);
    end
    for (int s = 0; s < 4; s++) begin
      unsent[s] = (present[s] != sent[s]);
      done[s] = present[s][4] | final_word[s];
      filled[s] = (present[s] != 5'd0);
    end
  end

  // LINE NUMBERS
  // The word after a stream's last word is word 0 of the next stream.
  logic [3:0][59:0] base_line_ahead;
  logic [3:0][59:0] line;
  logic [3:0]       group;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      base_line_ahead[k] = base_line + 60'(k);
    end
    // Each slot is worked out from its own age, so no slot is written
    // through a computed index.
    for (int s = 0; s < 4; s++) begin
      logic [1:0] age;
      age = 2'(s) - old_slot;
      line[s] = base_line_ahead[age];
      for (int j = 0; j < 3; j++) begin
        if (2'(j) < age && final_word[old_slot + 2'(j)]) begin
          line[s] = 60'(age - 2'(j) - 2'd1);
        end
      end
      group[s] = line[s][0];
    end
  end

  // SEND
  // The oldest word with unsent bytes goes out when it is complete or its
  // oldest unsent byte has waited two edges. An owed empty last beat goes
  // out once every byte before it has gone.
  logic       send_word;
  logic       send_end;
  logic [1:0] send_slot;
  logic       clear_owed;
  logic [3:0] clear_after;

  always_comb begin
    logic searching;
    send_word = 1'b0;
    send_end = 1'b0;
    send_slot = old_slot;
    clear_owed = 1'b0;
    clear_after = 4'b0000;
    searching = ~end_owed;
    if (end_owed) begin
      send_end = room;
      clear_owed = room;
    end
    for (int k = 0; k < 4; k++) begin
      if (searching && unsent[age_slot[k]]) begin
        send_slot = age_slot[k];
        send_word = room & (done[age_slot[k]] | aged[age_slot[k]]);
        searching = 1'b0;
      end else if (searching && end_after[age_slot[k]]) begin
        send_end = room;
        clear_after[age_slot[k]] = room;
        searching = 1'b0;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      push_keep[lane] = send_word & (5'(lane) >= sent[send_slot]) & (5'(lane) < present[send_slot]);
      push_data[8 * lane +: 8] = word_data[send_slot][lane] & {8{push_keep[lane]}};
      push_user[lane] = word_poison[send_slot][lane] & push_keep[lane];
    end
  end

  assign push = send_word | send_end;
  assign push_last = send_end | (send_word & final_word[send_slot]);

  // HAND-OVER TO THE BANK WRITE REGISTERS
  // A done word is copied once its group's register is free or is written at
  // the coming edge. Words of two streams can share a group, then the older
  // goes first.
  logic       write_now;
  logic [1:0] group_free;
  logic [3:0] capture;

  assign write_now = ~read_edge;
  assign group_free[0] = write_now | ~|pending[3:0];
  assign group_free[1] = write_now | ~|pending[7:4];

  always_comb begin
    logic [1:0] group_waits;
    group_waits = 2'b00;
    capture = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      logic want;
      logic [1:0] s;
      s = age_slot[k];
      want = filled[s] & done[s] & ~handed[s];
      capture[s] = want & group_free[group[s]] & ~group_waits[group[s]];
      group_waits[group[s]] = group_waits[group[s]] | want;
    end
  end

  // RETIRE
  logic       retire;
  logic [2:0] base_seq_next;

  assign retire = filled[old_slot] & done[old_slot] & (~unsent[old_slot] | send_word) & (handed[old_slot] | capture[old_slot]);
  assign retiring = retire;
  assign base_seq_next = base_seq + 3'(retire);

  logic [3:0] retired;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      retired[s] = retire & (old_slot == 2'(s));
    end
  end

  // LANDING
  // Every item lands three edges after the beat register, so at most one
  // of them is loaded at an edge.
  logic [4:0]       match_end;
  logic             match_wraps;
  logic [15:0]      match_first;
  logic [15:0]      match_second;
  logic [15:0][7:0] match_bytes;
  logic [15:0]      match_poison;
  logic             literal_in;
  logic [4:0]       literal_end;
  logic             literal_wraps;
  logic [15:0]      first_lanes;
  logic [15:0]      second_lanes;
  logic [15:0][7:0] literal_bytes;
  logic             end_in;

  assign match_end = {1'b0, stage_start} + stage_count;
  assign match_wraps = match_end > 5'd16;
  assign literal_in = land_in;
  assign literal_end = land_stop;
  assign literal_wraps = land_wraps;
  assign end_in = land_end;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [2:0] index;
      match_first[lane] = stage_valid & (4'(lane) >= stage_start) & (match_wraps | (5'(lane) < match_end));
      match_second[lane] = stage_valid & match_wraps & (5'(lane) < (match_end - 5'd16));
      match_bytes[lane] = stage_far ? bank_lanes[lane] : (near_lanes[lane] & {8{stage_near}});
      match_poison[lane] = stage_far ? bank_poison[lane] : (near_poison[lane] | ~stage_near);
      index = 3'(lane) - land_start[2:0];
      literal_bytes[lane] = land_data[8 * index +: 8];
      first_lanes[lane] = literal_in & (4'(lane) >= land_start) & (literal_wraps | (5'(lane) < literal_end));
      second_lanes[lane] = literal_in & literal_wraps & (5'(lane) < (literal_end - 5'd16));
    end
  end

  logic [3:0][15:0] take_match;
  logic [3:0][15:0] take_literal;
  logic [3:0][4:0]  present_next;
  logic [3:0][4:0]  sent_next;
  logic [3:0]       set_final;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic match_here;
      logic match_next;
      logic first_here;
      logic second_here;
      logic sent_here;
      match_here = (stage_word == 2'(s));
      match_next = match_wraps & (stage_word + 2'd1 == 2'(s));
      first_here = (land_word == 2'(s));
      second_here = literal_wraps & (land_word + 2'd1 == 2'(s));
      sent_here = send_word & (send_slot == 2'(s));
      take_match[s] = (match_first & {16{match_here}}) | (match_second & {16{match_next}});
      take_literal[s] = (first_lanes & {16{first_here}}) | (second_lanes & {16{second_here}});
      if (literal_in && second_here) begin
        present_next[s] = literal_end - 5'd16;
      end else if (literal_in && first_here) begin
        present_next[s] = literal_wraps ? 5'd16 : literal_end;
      end else if (stage_valid && match_next) begin
        present_next[s] = match_end - 5'd16;
      end else if (stage_valid && match_here) begin
        present_next[s] = match_wraps ? 5'd16 : match_end;
      end else if (retired[s]) begin
        present_next[s] = 5'd0;
      end else begin
        present_next[s] = present[s];
      end
      if (retired[s]) begin
        sent_next[s] = 5'd0;
      end else if (sent_here) begin
        sent_next[s] = present[s];
      end else begin
        sent_next[s] = sent[s];
      end
      set_final[s] = (stage_valid & stage_last & (match_wraps ? match_next : match_here))
                     | (literal_in & land_last & (literal_wraps ? second_here : first_here));
    end
  end

  // END OF A STREAM WITHOUT BYTES
  // The end marks the newest word left after the coming edge. If that word
  // is the stream's own last word with bytes still to send, its last beat
  // carries tlast. Otherwise an empty last beat follows it, or follows at
  // once when the staging register is empty.
  logic [1:0] newest;
  logic       newest_filled;
  logic       newest_unsent;
  logic [3:0] mark_final;
  logic [3:0] mark_after;
  logic       mark_owed;

  always_comb begin
    newest = base_seq_next[1:0];
    for (int k = 1; k < 4; k++) begin
      if (present_next[base_seq_next[1:0] + 2'(k)] != 5'd0) begin
        newest = base_seq_next[1:0] + 2'(k);
      end
    end
    newest_filled = (present_next[newest] != 5'd0);
    newest_unsent = (present_next[newest] != sent_next[newest]);
    mark_final = 4'b0000;
    mark_after = 4'b0000;
    mark_owed = 1'b0;
    if (end_in) begin
      if (!newest_filled) begin
        mark_owed = 1'b1;
      end else begin
        mark_final[newest] = land_tail;
        mark_after[newest] = ~(land_tail & newest_unsent);
      end
    end
  end

  // An end on its way through the literal delay counts as owed
  assign end_busy = end_owed | (|end_after) | (hold_valid & (hold_count == 4'd0) & hold_last) | land_end;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      sent <= '0;
      aged <= '0;
      handed <= '0;
      final_word <= '0;
      end_after <= '0;
      end_owed <= 1'b0;
      base_seq <= '0;
      base_line <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        present[s] <= present_next[s];
        sent[s] <= sent_next[s];
        aged[s] <= unsent[s] & ~(send_word & (send_slot == 2'(s)));
        handed[s] <= ~retired[s] & (handed[s] | capture[s]);
        final_word[s] <= set_final[s] | mark_final[s] | (final_word[s] & ~retired[s]);
        end_after[s] <= mark_after[s] | (end_after[s] & ~retired[s] & ~clear_after[s]);
      end
      end_owed <= mark_owed | (end_owed & ~clear_owed) | (retire & end_after[old_slot] & ~clear_after[old_slot]);
      base_seq <= base_seq_next;
      if (end_in && !newest_filled) begin
        base_line <= '0;
      end else if (retire) begin
        base_line <= final_word[old_slot] ? 60'd0 : base_line_ahead[1];
      end
    end
  end

  // WORD BYTES
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (take_match[s][lane]) begin
          word_data[s][lane] <= match_bytes[lane];
          word_poison[s][lane] <= match_poison[lane];
        end else if (take_literal[s][lane]) begin
          word_data[s][lane] <= literal_bytes[lane];
          word_poison[s][lane] <= land_poison;
        end
      end
    end
  end

  // NEAR BUFFER
  assign near_match_first = match_first;
  assign near_match_second = match_second;
  assign near_match_slot = stage_slot;
  assign near_match_data = match_bytes;
  assign near_match_poison = match_poison;
  assign near_literal_first = first_lanes;
  assign near_literal_second = second_lanes;
  assign near_literal_slot = land_slot;
  assign near_literal_data = literal_bytes;
  assign near_literal_poison = {16{land_poison}};

  // BANK WRITES
  // Group g holds banks 4g to 4g+3. Only words with at least one byte of the
  // stream are written, so the last word of a stream leaves the rest alone.
  logic [1:0]      group_take;
  logic [1:0][1:0] group_slot;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_take[g] = 1'b0;
      group_slot[g] = 2'd0;
      for (int s = 0; s < 4; s++) begin
        if (capture[s] && group[s] == 1'(g)) begin
          group_take[g] = 1'b1;
          group_slot[g] = 2'(s);
        end
      end
      for (int k = 0; k < 4; k++) begin
        logic [3:0] lanes_made;
        for (int j = 0; j < 4; j++) begin
          lanes_made[j] = (5'(4 * k + j) < present[group_slot[g]]);
        end
        bank_load[4 * g + k] = group_take[g] & lanes_made[0];
        for (int j = 0; j < 4; j++) begin
          bank_load_data[4 * g + k][8 * j +: 8] = word_data[group_slot[g]][4 * k + j];
        end
        bank_load_poison[4 * g + k] = |(word_poison[group_slot[g]][4 * k +: 4] & lanes_made);
        bank_write[4 * g + k] = read_edge & (pending[4 * g + k] | bank_load[4 * g + k]);
        bank_write_row[4 * g + k] = group_take[g] ? line[group_slot[g]][11:1] : pending_row[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= bank_load | (pending & {8{~write_now}});
    end
  end

  assign bank_pending = pending;

  // A pending word reaches the macro only at a write edge. A load at a read
  // edge would replace it before it is written.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert (!(bank_load[b] && pending[b] && !write_now)) else $error("bank %0d write register loaded over an unwritten word", b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (group_take[g]) begin
        pending_row[g] <= line[group_slot[g]][11:1];
      end
    end
  end

  // POISON EVENT
  // The lanes are registered first, since the bank poison flags arrive late.
  logic [3:0][15:0] landed_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_poison <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        landed_poison[s] <= (take_match[s] & match_poison) | (take_literal[s] & {16{land_poison}});
      end
    end
  end

  logic [1:0] pick;
  logic [3:0] lane;

  always_comb begin
    pick = old_slot;
    for (int k = 3; k >= 0; k--) begin
      if (landed_poison[age_slot[k]] != 16'd0) begin
        pick = age_slot[k];
      end
    end
    lane = 4'd0;
    for (int l = 15; l >= 0; l--) begin
      if (landed_poison[pick][l]) begin
        lane = 4'(l);
      end
    end
  end

  // The event and its offset are outside the core reset: lanes that landed at the edge before the
  // reset's first one still make their event at that first edge, and the event transfer takes it at
  // the reset's second edge. The reset clears the lanes, so the event falls at the edge after.
  always_ff @(posedge clk) begin
    poison_event <= (landed_poison != '0);
    poison_offset <= {line[pick], lane};
  end

endmodule
