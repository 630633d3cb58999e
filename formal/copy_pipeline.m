const
  WORD_BYTES: 1;        -- bytes of one bank word
  LINE_BYTES: 2;        -- bytes of one aligned output and write word
  BANKS: 4;
  STREAMS: 2;
  RUN_BYTES: 10;        -- bytes of all streams together
  LONG_STREAM: 0;       -- the stream that may reach LONG_BYTES
  LONG_BYTES: 10;
  SHORT_BYTES: 2;       -- longest of every other stream
  SHORT_SINGLE: false;  -- every other stream is one literal token of SHORT_BYTES
  NEAR_BYTES: 7;        -- copies up to this distance use the near buffer
  LITERAL_MAX: 1;       -- literal bytes per token, half a line
  MATCH_MAX: 4;         -- longest match
  FAR_CROSSING: false;  -- a beat from SRAM can cross a line within RUN_BYTES
  OUT_DEPTH: 2;         -- output register and skid
  BACK_PRESSURE: true;  -- out_tready may be low
  STAGE_LINES: 4;       -- lines of the staging register
  READ_PARITY: 0;       -- edges on which the SRAM samples a read address
  WRITE_PARITY: 1;      -- edges on which the SRAM samples a write
  ROOM_STALL: true;     -- the sequencer waits for a staging line
  END_STALL: true;      -- one empty last beat owed at a time
  END_IN_FLIGHT: true;  -- an end marker on its way to the staging register is owed
  BOUNDARY_WAIT: 1;     -- longest room wait at a stream boundary, out_tready high
  PROGRESS_EDGES: 4;    -- longest wait for progress with out_tready high
  LATENCY_LITERAL: 6;   -- first beat of a token without contention, in edges
  LATENCY_NEAR: 7;
  LATENCY_FAR: 7;

type
  pos_t: 0..RUN_BYTES;
  byte_t: 0..RUN_BYTES-1;
  dist_t: 1..RUN_BYTES-1;
  seq_t: 0..RUN_BYTES/LINE_BYTES+STREAMS;  -- staging line, counted over the run
  line_t: 0..(RUN_BYTES+LINE_BYTES-1)/LINE_BYTES-1;  -- line of one stream, as in SRAM
  stream_t: 0..STREAMS-1;
  lane_t: 0..LINE_BYTES-1;
  count_t: 0..LINE_BYTES;
  bank_t: 0..BANKS-1;
  group_t: 0..1;        -- line parity: the lower or the upper half of the banks
  slot_t: 0..STAGE_LINES-1;  -- staging line, counted from the oldest
  latency_t: 0..15;

  send_kind_t: enum { SEND_NONE, SEND_OWED, SEND_WORD, SEND_END };

  send_t: record
    kind: send_kind_t;
    slot: slot_t;
  end;

  token_t: record
    valid: boolean;
    is_match: boolean;
    count: 0..LITERAL_MAX;
    length: 1..MATCH_MAX;
    dist: dist_t;
    last: boolean;
  end;

  item_t: record        -- beat register, read or hold stage, decode or land stage
    valid: boolean;
    is_match: boolean;
    start: byte_t;      -- first byte of the match
    dest: byte_t;
    length: count_t;
    dist: dist_t;
    near: boolean;
    last: boolean;
    tail: boolean;      -- end of a stream without bytes: the stream made bytes
  end;

  split_t: record       -- remainder of a match in the sequencer
    valid: boolean;
    start: byte_t;
    dest: byte_t;
    remain: 1..MATCH_MAX;
    dist: dist_t;
    last: boolean;
  end;

  line_rec_t: record    -- one staging line
    present: count_t;
    sent: count_t;
    aged: boolean;      -- the oldest unsent byte has waited one edge
    handed: boolean;    -- copied into the bank write registers
    final: boolean;     -- holds the last byte of its stream
    end_after: boolean; -- an empty last beat follows this line
  end;

  write_reg_t: record
    valid: boolean;
    line: line_t;
    stream: stream_t;
    present: count_t;
  end;

  stage_t: array[slot_t] of line_rec_t;

  plan_t: record        -- what the sequencer does at the next edge
    issue: boolean;
    takes_token: boolean;
    room_stall: boolean;
    beat: item_t;
    rest: split_t;
  end;

var
  -- token source
  ref_pos: pos_t;       -- bytes of the run offered so far
  ends: 0..STREAMS;     -- streams ended
  starts: array[stream_t] of pos_t;  -- first byte of each stream, RUN_BYTES before it begins

  -- hb_tok_in and hb_copy_seq
  token: token_t;
  token_ready: boolean;
  split: split_t;
  seq_pos: pos_t;
  seq_stream: 0..STREAMS;
  beat: item_t;
  read_stage: item_t;   -- read stage of a match, hold register of a literal
  decode: item_t;       -- decode stage of a match, land register of a literal

  -- hb_stage and hb_near_buf
  base: seq_t;
  stage: stage_t;
  head: pos_t;
  end_owed: boolean;    -- an empty last beat is owed now

  -- hb_bank and SRAM
  write_reg: array[group_t] of write_reg_t;
  written: array[byte_t] of 0..STREAMS;  -- stream + 1 of the byte held at this offset

  -- hb_out and the consumer
  out_count: 0..OUT_DEPTH;
  out_pos: pos_t;
  out_streams: 0..STREAMS;

  edge_odd: boolean;
  no_pressure: boolean;
  idle_edges: 0..PROGRESS_EDGES;
  boundary_wait: 0..BOUNDARY_WAIT;

  -- latency of a token taken without contention
  latency_on: boolean;
  latency_first: byte_t;
  latency_edges: latency_t;
  latency_limit: latency_t;

-- Bytes are numbered over the run, so a match source is always the byte
-- the distance back. Banks, lanes and SRAM lines follow the stream offset,
-- and staging lines are numbered over the run, each stream from a new line.
function stream_of(p: byte_t): stream_t;
var s: stream_t;
begin
  s := 0;
  for k: stream_t do
    if starts[k] <= p then s := k; endif;
  endfor;
  return s;
end;

function offset_of(p: byte_t): byte_t;
begin
  return p - starts[stream_of(p)];
end;

-- Only for a stream that has ended
function lines_in(k: stream_t): seq_t;
begin
  if k + 1 < STREAMS then
    return (starts[k + 1] - starts[k] + LINE_BYTES - 1) / LINE_BYTES;
  endif;
  return (ref_pos - starts[k] + LINE_BYTES - 1) / LINE_BYTES;
end;

function seq_first(k: stream_t): seq_t;
var q: seq_t;
begin
  q := 0;
  for j: stream_t do
    if j < k then q := q + lines_in(j); endif;
  endfor;
  return q;
end;

function seq_of(p: byte_t): seq_t;
var k: stream_t;
begin
  k := stream_of(p);
  return seq_first(k) + (p - starts[k]) / LINE_BYTES;
end;

function stream_of_seq(q: seq_t): stream_t;
var s: stream_t;
begin
  s := 0;
  for k: stream_t do
    if k <= ends & seq_first(k) <= q then s := k; endif;
  endfor;
  return s;
end;

function seq_start(q: seq_t): byte_t;
var k: stream_t;
begin
  k := stream_of_seq(q);
  return starts[k] + (q - seq_first(k)) * LINE_BYTES;
end;

function seq_line(q: seq_t): line_t;
var k: stream_t;
begin
  k := stream_of_seq(q);
  return q - seq_first(k);
end;

function bank_of(p: byte_t): bank_t;
begin
  return (offset_of(p) / WORD_BYTES) % BANKS;
end;

function parity(): 0..1;
begin
  if edge_odd then return 1; else return 0; endif;
end;

function line_done(s: slot_t): boolean;
begin
  return stage[s].present = LINE_BYTES | stage[s].final;
end;

function end_marker(x: item_t): boolean;
begin
  return x.valid & !x.is_match & x.length = 0;
end;

function crosses(x: item_t): boolean;
begin
  return x.valid & x.length > 0 & offset_of(x.dest) % LINE_BYTES + x.length > LINE_BYTES;
end;

-- Send order: an owed empty beat, then the oldest line with unsent bytes
-- once it is done or aged, then the empty beat that follows a line.
function send_pick(can_send: boolean): send_t;
var
  pick: send_t;
  searching: boolean;
begin
  pick.kind := SEND_NONE;
  pick.slot := 0;
  if !can_send then return pick; endif;
  if end_owed then pick.kind := SEND_OWED; return pick; endif;
  searching := true;
  for s: slot_t do
    if searching then
      if stage[s].present > stage[s].sent then
        searching := false;
        if line_done(s) | stage[s].aged then
          pick.kind := SEND_WORD;
          pick.slot := s;
        endif;
      elsif stage[s].end_after then
        searching := false;
        pick.kind := SEND_END;
        pick.slot := s;
      endif;
    endif;
  endfor;
  return pick;
end;

-- A done line is copied into its group's write register when the register
-- is empty or is written at this edge. Lines of several streams can share a
-- group, and then the oldest goes first.
function wants_write(s: slot_t): boolean;
begin
  return stage[s].present > 0 & line_done(s) & !stage[s].handed;
end;

function group_free(s: slot_t): boolean;
begin
  return !write_reg[seq_line(base + s) % 2].valid | parity() = WRITE_PARITY;
end;

function capture_ok(s: slot_t): boolean;
var waits: array[group_t] of boolean;
begin
  if !wants_write(s) then return false; endif;
  for g: group_t do waits[g] := false; endfor;
  for k: slot_t do
    if k < s & wants_write(k) then
      waits[seq_line(base + k) % 2] := true;
    endif;
  endfor;
  return group_free(s) & !waits[seq_line(base + s) % 2];
end;

-- Every accepted token has left the block.
function quiet(): boolean;
begin
  if out_pos != ref_pos | out_count != 0 | out_streams != ends | end_owed
     | token.valid | split.valid | beat.valid | read_stage.valid | decode.valid
     | write_reg[0].valid | write_reg[1].valid then
    return false;
  endif;
  for s: slot_t do
    if (stage[s].present > 0 & line_done(s)) | stage[s].end_after then return false; endif;
  endfor;
  return true;
end;

function end_busy(): boolean;
begin
  if end_owed | end_marker(beat) | (END_IN_FLIGHT & (end_marker(read_stage) | end_marker(decode))) then
    return true;
  endif;
  for s: slot_t do
    if stage[s].end_after then return true; endif;
  endfor;
  return false;
end;

procedure clear_item(var x: item_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_line(var x: line_rec_t);
begin
  undefine x;
  x.present := 0;
  x.sent := 0;
  x.handed := false;
  x.final := false;
  x.end_after := false;
end;

-- A match beat carries a line of bytes from any lane, so it runs into the
-- next line unless it starts a line. The last beat takes the rest.
function make_beat(start: byte_t; dest: byte_t; remain: pos_t; dist: dist_t; last: boolean): item_t;
var b: item_t;
begin
  undefine b;
  b.valid := true;
  b.is_match := true;
  b.start := start;
  b.dest := dest;
  b.length := LINE_BYTES;
  if remain < b.length then b.length := remain; endif;
  b.dist := dist;
  b.near := dist <= NEAR_BYTES;
  b.last := last & b.length = remain;
  return b;
end;

-- A match beat is loaded on the edge before a read slot, a literal on any
-- edge. Every item waits until its last staging line is at most three past
-- the oldest line that the staging register still holds after this edge.
function plan(): plan_t;
var
  p: plan_t;
  pick: send_t;
  last_seq: seq_t;
  retiring: 0..1;
begin
  retiring := 0;
  pick := send_pick(out_count < OUT_DEPTH);
  if stage[0].present > 0 & line_done(0)
     & (stage[0].sent = stage[0].present | (pick.kind = SEND_WORD & pick.slot = 0))
     & (stage[0].handed | capture_ok(0)) then
    retiring := 1;
  endif;
  undefine p;
  p.issue := false;
  p.takes_token := false;
  p.room_stall := false;
  clear_item(p.beat);
  undefine p.rest;
  p.rest.valid := false;

  if split.valid then
    if parity() != READ_PARITY then
      p.beat := make_beat(split.start, split.dest, split.remain, split.dist, split.last);
    endif;
  elsif token.valid & token.is_match then
    if parity() != READ_PARITY then
      p.beat := make_beat(seq_pos, seq_pos, token.length, token.dist, token.last);
      p.takes_token := true;
    endif;
  elsif token.valid then
    if token.count = 0 then
      if END_STALL & end_busy() then
        return p;
      endif;
      p.beat.tail := seq_pos != starts[seq_stream];
    else
      p.beat.dest := seq_pos;
    endif;
    p.beat.valid := true;
    p.beat.is_match := false;
    p.beat.length := token.count;
    p.beat.last := token.last;
    p.takes_token := true;
  endif;

  if p.beat.valid then
    if p.beat.length > 0 then
      last_seq := seq_of(p.beat.dest + p.beat.length - 1);
      if ROOM_STALL & last_seq > base + STAGE_LINES - 1 + retiring then
        p.room_stall := true;
        p.takes_token := false;
        clear_item(p.beat);
        return p;
      endif;
    endif;
    p.issue := true;
    if p.beat.is_match then
      if split.valid then
        if p.beat.length < split.remain then
          p.rest := split;
          p.rest.dest := split.dest + p.beat.length;
          p.rest.remain := split.remain - p.beat.length;
        endif;
      elsif p.beat.length < token.length then
        p.rest.valid := true;
        p.rest.start := seq_pos;
        p.rest.dest := seq_pos + p.beat.length;
        p.rest.remain := token.length - p.beat.length;
        p.rest.dist := token.dist;
        p.rest.last := token.last;
      endif;
    endif;
  endif;
  return p;
end;

function token_free(): boolean;
var p: plan_t;
begin
  if !token.valid then return true; endif;
  p := plan();
  return p.takes_token;
end;

-- A byte is represented by its place in the run. Every fetch is checked
-- against the source rule of a match (the byte is equal to the one that
-- lies the distance back), so by induction every output byte equals the
-- reference stream's byte for every choice of literal values.
function same_value(p: byte_t; s: byte_t; dist: dist_t; start: byte_t): boolean;
begin
  return s < p & (p - s) % dist = 0 & s + dist >= start & stream_of(s) = stream_of(p);
end;

procedure land_byte(p: byte_t; var new_stage: stage_t; new_base: seq_t);
var s: slot_t;
begin
  assert p = head "bytes reach the staging register out of order";
  assert seq_of(p) >= new_base & seq_of(p) < new_base + STAGE_LINES "staging register has no room for a byte";
  s := seq_of(p) - new_base;
  assert new_stage[s].present = offset_of(p) % LINE_BYTES "staging line filled out of order";
  if new_stage[s].present = new_stage[s].sent then
    new_stage[s].aged := false;
  endif;
  new_stage[s].present := new_stage[s].present + 1;
  head := head + 1;
end;

procedure land_item(x: item_t; var new_stage: stage_t; new_base: seq_t);
begin
  for i: lane_t do
    if i < x.length then
      land_byte(x.dest + i, new_stage, new_base);
    endif;
  endfor;
  if x.last & x.length > 0 then
    new_stage[seq_of(x.dest + x.length - 1) - new_base].final := true;
  endif;
end;

procedure take_tlast();
begin
  assert out_streams < ends "tlast before its stream ended";
  if out_streams + 1 < STREAMS then
    assert out_pos = starts[out_streams + 1] "tlast before every byte of its stream was sent";
  else
    assert out_pos = ref_pos "tlast before every byte of its stream was sent";
  endif;
  out_streams := out_streams + 1;
end;

procedure edge(out_ready: boolean; offer: token_t);
var
  pl: plan_t;
  pick: send_t;
  capture: array[slot_t] of boolean;
  calm: boolean;
  new_stage: stage_t;
  old_base: seq_t;
  old_head: pos_t;
  old_pressure_free: boolean;
  bank_write: array[bank_t] of boolean;
  can_send: boolean;
  carried_first: boolean;
  source: byte_t;
  q: seq_t;
  sl: line_t;
  pending: boolean;
  g: group_t;
  newest: 0..STAGE_LINES;
  progress: boolean;
begin
  can_send := out_count < OUT_DEPTH;
  pl := plan();
  pick := send_pick(can_send);
  for s: slot_t do capture[s] := capture_ok(s); endfor;
  calm := !token.valid & !split.valid & !beat.valid & !read_stage.valid & !decode.valid
          & out_count = 0 & out_pos = head & !end_owed;
  for s: slot_t do
    if stage[s].end_after then calm := false; endif;
  endfor;
  old_base := base;
  old_head := head;
  old_pressure_free := no_pressure;
  for b: bank_t do bank_write[b] := false; endfor;
  progress := pl.issue | beat.valid | read_stage.valid | decode.valid;
  carried_first := false;

  -- OUTPUT HANDSHAKE
  if out_count > 0 & out_ready then
    out_count := out_count - 1;
  elsif out_count > 0 then
    no_pressure := false;
  endif;

  -- SRAM BANKS WRITTEN AT THIS EDGE
  if parity() = WRITE_PARITY then
    for s: group_t do
      if write_reg[s].valid then
        for i: lane_t do
          if i < write_reg[s].present then
            bank_write[(write_reg[s].line * LINE_BYTES + i) / WORD_BYTES % BANKS] := true;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- SRAM READ
  if beat.valid & beat.is_match then
    if !beat.near then
      assert parity() = READ_PARITY "SRAM read outside a read slot";
      for i: lane_t do
        if i < beat.length then
          source := beat.dest + i - beat.dist;
          sl := offset_of(source) / LINE_BYTES;
          assert !bank_write[bank_of(source)] "read and write in one bank on one edge";
          pending := false;
          for s: group_t do
            if write_reg[s].valid & write_reg[s].line = sl then pending := true; endif;
          endfor;
          for s: slot_t do
            if seq_of(source) = old_base + s & stage[s].present > 0 & !stage[s].handed then pending := true; endif;
          endfor;
          assert !pending "SRAM read of a word whose write is still pending";
          assert written[offset_of(source)] = stream_of(source) + 1 "SRAM read of a word not written by its stream";
          assert same_value(beat.dest + i, source, beat.dist, beat.start) "SRAM read of a wrong source byte";
        endif;
      endfor;
    endif;
  endif;

  -- SRAM WRITE
  if parity() = WRITE_PARITY then
    for s: group_t do
      if write_reg[s].valid then
        for i: lane_t do
          if i < write_reg[s].present then
            written[write_reg[s].line * LINE_BYTES + i] := write_reg[s].stream + 1;
          endif;
        endfor;
        undefine write_reg[s];
        write_reg[s].valid := false;
        progress := true;
      endif;
    endfor;
  endif;

  -- OUTPUT BEAT FROM THE STAGING REGISTER
  new_stage := stage;
  if pick.kind = SEND_WORD then
    q := old_base + pick.slot;
    for i: lane_t do
      if i >= stage[pick.slot].sent & i < stage[pick.slot].present then
        source := seq_start(q) + i;
        assert source = out_pos "output byte lost, repeated or out of order";
        assert stream_of(source) = out_streams "byte of a stream sent before the tlast of the one before";
        if latency_on & source = latency_first then carried_first := true; endif;
        out_pos := out_pos + 1;
      endif;
    endfor;
    new_stage[pick.slot].sent := stage[pick.slot].present;
    if stage[pick.slot].final then take_tlast(); endif;
  elsif pick.kind = SEND_OWED then
    take_tlast();
    end_owed := false;
  elsif pick.kind = SEND_END then
    take_tlast();
    new_stage[pick.slot].end_after := false;
  endif;
  if pick.kind != SEND_NONE then
    progress := true;
    assert out_count < OUT_DEPTH "beat arrives at a full output buffer";
    out_count := out_count + 1;
  endif;

  -- WAITING BYTES
  for s: slot_t do
    if stage[s].present > stage[s].sent & new_stage[s].sent < stage[s].present then
      assert !(old_pressure_free & stage[s].aged) "byte waits more than two edges without back-pressure";
      new_stage[s].aged := true;
    endif;
  endfor;

  -- BANK WRITE REGISTERS
  for s: slot_t do
    if capture[s] then
      q := old_base + s;
      g := seq_line(q) % 2;
      assert !write_reg[g].valid "bank write register still holds a word";
      write_reg[g].valid := true;
      write_reg[g].line := seq_line(q);
      write_reg[g].stream := stream_of_seq(q);
      write_reg[g].present := stage[s].present;
      new_stage[s].handed := true;
      progress := true;
    endif;
  endfor;

  -- RETIRE THE OLDEST LINE
  -- An empty last beat that has not gone with its line is owed at once.
  if new_stage[0].present > 0 & line_done(0) & new_stage[0].sent = new_stage[0].present & new_stage[0].handed then
    if new_stage[0].end_after then
      assert !end_owed "two empty last beats owed at once";
      end_owed := true;
    endif;
    for s: slot_t do
      if s + 1 < STAGE_LINES then new_stage[s] := new_stage[s + 1]; endif;
    endfor;
    clear_line(new_stage[STAGE_LINES - 1]);
    base := base + 1;
    progress := true;
  endif;

  -- LANDING IN THE STAGING REGISTER
  -- Every item lands from the decode or land register, three edges after
  -- the beat register, so one item lands at an edge and in issue order.
  -- Near bytes are selected from the buffer as it stood before this edge.
  if decode.valid then
    if decode.is_match & decode.near then
      for i: lane_t do
        if i < decode.length then
          source := decode.dest - decode.dist + i % decode.dist;
          assert source < old_head & source + NEAR_BYTES >= old_head "near buffer does not hold the source byte";
          assert same_value(decode.dest + i, source, decode.dist, decode.start) "near buffer select of a wrong source byte";
        endif;
      endfor;
    endif;
    land_item(decode, new_stage, base);
  endif;

  -- END OF A STREAM WITHOUT BYTES
  -- The end marks the newest line left after this edge. A line with unsent
  -- bytes of the same stream sends them with tlast, otherwise an empty beat
  -- follows it, or follows at once when the staging register is empty.
  if end_marker(decode) then
    newest := STAGE_LINES;
    for s: slot_t do
      if new_stage[s].present > 0 then newest := s; endif;
    endfor;
    if newest = STAGE_LINES then
      assert !end_owed "two empty last beats owed at once";
      end_owed := true;
    else
      if decode.tail then
        assert seq_of(head - 1) = base + newest "end of a stream marks a line of another stream";
        new_stage[newest].final := true;
      endif;
      if !(decode.tail & new_stage[newest].present > new_stage[newest].sent) then
        assert !new_stage[newest].end_after & !end_owed "two empty last beats owed at once";
        new_stage[newest].end_after := true;
      endif;
    endif;
  endif;

  for s: slot_t do
    if new_stage[s].present = 0 then clear_line(new_stage[s]); endif;
    if new_stage[s].present = new_stage[s].sent then undefine new_stage[s].aged; endif;
  endfor;
  stage := new_stage;

  -- SEQUENCER
  if read_stage.valid then
    decode := read_stage;
  else
    clear_item(decode);
  endif;
  if beat.valid then
    read_stage := beat;
  else
    clear_item(read_stage);
  endif;
  beat := pl.beat;
  -- The first lines of a stream can wait while the last line of the one
  -- before drains, since that line is partial. Lines of earlier streams can
  -- also hold the write register of the oldest line's group.
  if pl.room_stall & old_pressure_free then
    assert stream_of_seq(old_base) != seq_stream | (wants_write(0) & !capture[0])
      "sequencer waits for a staging line without back-pressure";
    assert boundary_wait < BOUNDARY_WAIT "sequencer waits too long at a stream boundary";
    boundary_wait := boundary_wait + 1;
  else
    boundary_wait := 0;
  endif;

  -- FULL RATE
  -- Without back-pressure the sequencer issues what it holds at once, but
  -- a match beat waits for the edge before a read slot and an end marker
  -- for the empty beat owed before it.
  if old_pressure_free & !pl.issue & !pl.room_stall
     & (split.valid | (token.valid & (token.is_match | token.count > 0))) then
    assert (split.valid | token.is_match) & parity() = READ_PARITY "sequencer idles on a token without back-pressure";
  endif;

  if pl.issue then
    if pl.beat.is_match then
      assert !pl.rest.valid | pl.beat.length = LINE_BYTES "match beat before the last carries less than a line";
      split := pl.rest;
    endif;
    seq_pos := seq_pos + pl.beat.length;
    if pl.beat.last then seq_stream := seq_stream + 1; endif;
  endif;
  if pl.takes_token then
    undefine token;
    token.valid := false;
  endif;
  if !split.valid then undefine split; split.valid := false; endif;

  -- LATENCY
  -- Counted from the edge that takes a token, with nothing before it in
  -- flight, to the edge that loads the beat with its first byte.
  if latency_on then
    if !out_ready then
      latency_on := false;
    elsif carried_first then
      assert latency_edges + 1 <= latency_limit "first beat of a token later than its latency bound";
      latency_on := false;
    else
      assert latency_edges + 1 < latency_limit "first beat of a token later than its latency bound";
      latency_edges := latency_edges + 1;
    endif;
    if !latency_on then
      undefine latency_first;
      undefine latency_edges;
      undefine latency_limit;
    endif;
  endif;
  if offer.valid & calm & out_ready & (offer.is_match | offer.count > 0) then
    latency_on := true;
    latency_first := ref_pos;
    latency_edges := 0;
    if !offer.is_match then
      latency_limit := LATENCY_LITERAL;
    elsif offer.dist <= NEAR_BYTES then
      latency_limit := LATENCY_NEAR;
    else
      latency_limit := LATENCY_FAR;
    endif;
  endif;

  -- TOKEN LINK
  if offer.valid then
    assert !token.valid "token arrives at a full token register";
    token := offer;
    if offer.is_match then
      ref_pos := ref_pos + offer.length;
    else
      ref_pos := ref_pos + offer.count;
    endif;
    if offer.last then
      ends := ends + 1;
      if ends < STREAMS then starts[ends] := ref_pos; endif;
    endif;
  endif;

  edge_odd := !edge_odd;
  token_ready := token_free();

  -- PROGRESS
  -- Deadlock is checked as bounded progress: while tokens or bytes are in
  -- the block and out_tready is high, some stage must move within a few edges.
  if progress | offer.valid | quiet() then
    idle_edges := 0;
  elsif out_ready then
    assert idle_edges + 1 < PROGRESS_EDGES "no progress with out_tready high";
    idle_edges := idle_edges + 1;
  endif;
end;

startstate "reset"
begin
  ref_pos := 0;
  ends := 0;
  for k: stream_t do
    if k = 0 then starts[k] := 0; else starts[k] := RUN_BYTES; endif;
  endfor;
  undefine token;
  token.valid := false;
  token_ready := true;
  undefine split;
  split.valid := false;
  seq_pos := 0;
  seq_stream := 0;
  clear_item(beat);
  clear_item(read_stage);
  clear_item(decode);
  base := 0;
  for s: slot_t do clear_line(stage[s]); endfor;
  head := 0;
  end_owed := false;
  for s: group_t do undefine write_reg[s]; write_reg[s].valid := false; endfor;
  for p: byte_t do written[p] := 0; endfor;
  out_count := 0;
  out_pos := 0;
  out_streams := 0;
  edge_odd := false;
  no_pressure := true;
  idle_edges := 0;
  boundary_wait := 0;
  latency_on := false;
  undefine latency_first;
  undefine latency_edges;
  undefine latency_limit;
end;

function fits(n: pos_t): boolean;
var limit: pos_t;
begin
  if ends = LONG_STREAM then limit := LONG_BYTES; else limit := SHORT_BYTES; endif;
  return ref_pos + n <= RUN_BYTES & ref_pos + n - starts[ends] <= limit;
end;

-- ENVIRONMENT
ruleset out_ready: boolean do

  rule "edge, no token"
    out_ready | BACK_PRESSURE
  ==>
  var offer: token_t;
  begin
    undefine offer;
    offer.valid := false;
    edge(out_ready, offer);
  end;

  ruleset count: 0..LITERAL_MAX do
  ruleset last: boolean do
  rule "edge, literal token"
    (out_ready | BACK_PRESSURE) & ends < STREAMS & token_ready
    & fits(count)
    & (count > 0 | last)
    & (ends = LONG_STREAM | !SHORT_SINGLE | (count = SHORT_BYTES & last))
  ==>
  var offer: token_t;
  begin
    undefine offer;
    offer.valid := true;
    offer.is_match := false;
    offer.count := count;
    offer.last := last;
    edge(out_ready, offer);
  end;
  endruleset;
  endruleset;

  ruleset length: 1..MATCH_MAX do
  ruleset dist: dist_t do
  ruleset last: boolean do
  rule "edge, match token"
    (out_ready | BACK_PRESSURE) & ends < STREAMS & token_ready
    & dist <= ref_pos - starts[ends]
    & fits(length)
    & (ends = LONG_STREAM | !SHORT_SINGLE)
  ==>
  var offer: token_t;
  begin
    undefine offer;
    offer.valid := true;
    offer.is_match := true;
    offer.length := length;
    offer.dist := dist;
    offer.last := last;
    edge(out_ready, offer);
  end;
  endruleset;
  endruleset;
  endruleset;

endruleset;

-- PROPERTIES
invariant "sequencer stays behind the reference stream"
  seq_pos <= ref_pos & head <= seq_pos & out_pos <= head;

invariant "older staging line fills first"
  forall s: slot_t do
    (s > 0 & stage[s].present > 0) -> (stage[s - 1].present = LINE_BYTES | stage[s - 1].final)
  endforall;

-- Each crossing must be reached, or the run fails. A run whose matches
-- fit one beat has no later beat, and a short run has no crossing beat
-- from SRAM.
cover "match beat from the near buffer crosses a line"
  crosses(beat) & beat.is_match & beat.near;

cover "match beat from SRAM crosses a line"
  !FAR_CROSSING | (crosses(beat) & beat.is_match & !beat.near);

cover "later beat of a match crosses a line"
  MATCH_MAX <= LINE_BYTES | (crosses(beat) & beat.is_match & beat.dest != beat.start);

cover "crossing match beat takes the last staging line"
  crosses(beat) & beat.is_match & seq_of(beat.dest + beat.length - 1) = base + STAGE_LINES - 1;
