`timescale 1ns/1ps

package hb_tb_pkg;

  localparam int HISTORY = 1 << 17;
  localparam int WINDOW_WORDS = 16384;

  localparam int CLASS_CLEAN = 0;
  localparam int CLASS_CORRECTED = 1;
  localparam int CLASS_UNCORRECTABLE = 2;

  localparam int ENTRY_BYTE = 0;
  localparam int ENTRY_END_LATER = 1;
  localparam int ENTRY_END_EMPTY = 2;

  localparam bit [3:0] EV_POISON = 4'b0001;
  localparam bit [3:0] EV_PROTO = 4'b0010;
  localparam bit [3:0] EV_CORR = 4'b0100;
  localparam bit [3:0] EV_UNCORR = 4'b1000;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_FP_LO = 12'h010;
  localparam logic [11:0] ADDR_FP_HI = 12'h014;
  localparam logic [11:0] ADDR_CORR_COUNT = 12'h020;
  localparam logic [11:0] ADDR_UNCORR_COUNT = 12'h024;
  localparam logic [11:0] ADDR_PROTO_COUNT = 12'h028;
  localparam logic [11:0] ADDR_INJ_CTRL = 12'h030;
  localparam logic [11:0] ADDR_INJ_DATA = 12'h034;
  localparam logic [11:0] ADDR_INJ_CHECK = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h4842_0002;

  // TOKENS
  function automatic logic [103:0] literal_token(input logic [63:0] data, input int count, input bit last);
    logic [103:0] token;
    token = '0;
    token[63:0] = data;
    token[67:64] = count[3:0];
    token[101] = last;
    return token;
  endfunction

  function automatic logic [103:0] match_token(input int length, input int distance, input bit last);
    logic [103:0] token;
    int field;
    token = '0;
    field = distance - 1;
    token[83:68] = length[15:0];
    token[99:84] = field[15:0];
    token[100] = 1'b1;
    token[101] = last;
    return token;
  endfunction

  function automatic logic [103:0] end_token();
    return literal_token(64'd0, 0, 1'b1);
  endfunction

  // SECDED
  function automatic logic [6:0] data_column(input int index);
    int found;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      logic [6:0] code;
      code = value[6:0];
      if ($countones(code) == 3) begin
        if (found == index)
          return code;
        found++;
      end
    end
    return 7'd0;
  endfunction

  class hb_secded;
    logic [6:0] column[32];

    function new();
      for (int i = 0; i < 32; i++)
        column[i] = data_column(i);
    endfunction

    function logic [6:0] check_of(input logic [31:0] data);
      logic [6:0] check;
      check = '0;
      for (int i = 0; i < 32; i++)
        if (data[i])
          check ^= column[i];
      return check;
    endfunction

    function logic [38:0] encode(input logic [31:0] data, input bit poison);
      logic [6:0] check;
      check = check_of(data);
      if (poison)
        check = ~check;
      return {check, data};
    endfunction

    function void decode(input logic [38:0] word, output logic [31:0] data, output int kind);
      logic [6:0] syndrome;
      syndrome = word[38:32] ^ check_of(word[31:0]);
      data = word[31:0];
      kind = CLASS_UNCORRECTABLE;
      if (syndrome == 7'd0) begin
        kind = CLASS_CLEAN;
        return;
      end
      for (int k = 0; k < 7; k++)
        if (syndrome == 7'(1 << k)) begin
          kind = CLASS_CORRECTED;
          return;
        end
      for (int i = 0; i < 32; i++)
        if (syndrome == column[i]) begin
          kind = CLASS_CORRECTED;
          data[i] = ~data[i];
          return;
        end
    endfunction
  endclass

  // EXPECTED OUTPUT
  typedef struct {
    int kind;
    byte unsigned data;
    bit poison;
    bit undefined;
    bit last;
    int unsigned stream;
    longint offset;
    longint seq;
  } entry_t;

  class hb_scoreboard;
    int near_bytes;
    hb_secded code;
    byte unsigned hist_data[HISTORY];
    bit hist_poison[HISTORY];
    bit hist_undefined[HISTORY];
    logic [38:0] sram[WINDOW_WORDS];
    logic [3:0] sram_undefined[WINDOW_WORDS];
    bit sram_written[WINDOW_WORDS];
    entry_t expected[$];
    longint offset;
    int unsigned stream;
    longint seq;
    int last_token_bytes;
    int corr_count;
    int uncorr_count;
    int proto_count;
    bit [3:0] status;
    bit fp_valid;
    longint fp_offset;
    bit inj_armed;
    int inj_bank;
    logic [31:0] inj_data;
    logic [6:0] inj_check;
    longint inj_words[$];
    int errors;
    string name;
    bit trace;

    function new(input int near_size, input string label);
      near_bytes = near_size;
      name = label;
      code = new();
      for (int i = 0; i < WINDOW_WORDS; i++)
        sram_written[i] = 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        hist_data[i] = 8'd0;
        hist_poison[i] = 1'b0;
        hist_undefined[i] = 1'b0;
      end
      offset = 0;
      stream = 0;
      seq = 0;
      last_token_bytes = 0;
      corr_count = 0;
      uncorr_count = 0;
      proto_count = 0;
      status = '0;
      fp_valid = 1'b0;
      fp_offset = 0;
      inj_armed = 1'b0;
      inj_bank = 0;
      inj_data = '0;
      inj_check = '0;
      errors = 0;
      trace = 1'b0;
    endfunction

    // CONTROL SIDE
    function void arm(input int bank, input logic [31:0] data_mask, input logic [6:0] check_mask);
      if (inj_armed)
        return;
      inj_armed = 1'b1;
      inj_bank = bank;
      inj_data = data_mask;
      inj_check = check_mask;
    endfunction

    function void clear_status(input bit [3:0] mask);
      status &= ~mask;
    endfunction

    function void ctl_reset();
      status = '0;
      fp_valid = 1'b0;
      fp_offset = 0;
    endfunction

    function void core_reset();
      expected.delete();
      stream++;
      offset = 0;
      last_token_bytes = 0;
      corr_count = 0;
      uncorr_count = 0;
      proto_count = 0;
      inj_armed = 1'b0;
    endfunction

    function void raise(input bit [3:0] kind, input longint where);
      if (kind == EV_POISON && !status[0]) begin
        fp_valid = 1'b1;
        fp_offset = where;
      end
      status |= kind;
    endfunction

    function void count(inout int counter);
      if (counter < 16'hFFFF)
        counter++;
    endfunction

    // SRAM
    function void write_word(input longint word);
      logic [31:0] data;
      bit poisoned;
      logic [38:0] stored;
      logic [3:0] undefined;
      data = '0;
      poisoned = 1'b0;
      undefined = '0;
      for (int k = 0; k < 4; k++)
        if (4 * word + k < offset) begin
          data[8*k +: 8] = hist_data[(4 * word + k) % HISTORY];
          poisoned |= hist_poison[(4 * word + k) % HISTORY];
          undefined[k] = hist_poison[(4 * word + k) % HISTORY] | hist_undefined[(4 * word + k) % HISTORY];
        end
      stored = code.encode(data, poisoned);
      if (inj_armed && inj_bank == int'(word % 8)) begin
        stored ^= {inj_check, inj_data};
        inj_armed = 1'b0;
        inj_words.push_back(word);
        if (trace)
          $display("TRACE %s: injected word %0d (offset %0d) stored %h", name, word, 4 * word, stored);
      end
      sram[word % WINDOW_WORDS] = stored;
      sram_undefined[word % WINDOW_WORDS] = undefined;
      sram_written[word % WINDOW_WORDS] = 1'b1;
    endfunction

    function void write_half(input longint half, input bit end_of_stream);
      for (int k = 0; k < 4; k++)
        if (!end_of_stream || 4 * (4 * half + k) < offset)
          write_word(4 * half + k);
    endfunction

    // A byte that was poisoned keeps no defined value, even where an
    // aliased syndrome later lets it out unpoisoned.
    function void append(input byte unsigned value, input bit poisoned, input bit undefined = 1'b0);
      entry_t entry;
      entry.kind = ENTRY_BYTE;
      entry.data = poisoned || undefined ? 8'd0 : value;
      entry.poison = poisoned;
      entry.undefined = undefined && !poisoned;
      entry.last = 1'b0;
      entry.stream = stream;
      entry.offset = offset;
      entry.seq = seq;
      seq++;
      expected.push_back(entry);
      hist_data[offset % HISTORY] = entry.data;
      hist_poison[offset % HISTORY] = poisoned;
      hist_undefined[offset % HISTORY] = undefined;
      offset++;
      if (offset % 16 == 0)
        write_half(offset / 16 - 1, 1'b0);
    endfunction

    function void beat_event(input longint start, input longint stop);
      for (longint o = start; o < stop; o++)
        if (hist_poison[o % HISTORY]) begin
          raise(EV_POISON, o);
          return;
        end
    endfunction

    function void end_stream();
      entry_t entry;
      entry.data = 8'd0;
      entry.poison = 1'b0;
      entry.undefined = 1'b0;
      entry.last = 1'b1;
      entry.stream = stream;
      entry.offset = offset;
      entry.seq = seq;
      if (offset == 0) begin
        entry.kind = ENTRY_END_EMPTY;
        expected.push_back(entry);
      end else begin
        if (offset % 16 != 0)
          write_half(offset / 16, 1'b1);
        if (last_token_bytes > 0) begin
          expected[expected.size() - 1].last = 1'b1;
        end else begin
          entry.kind = ENTRY_END_LATER;
          expected.push_back(entry);
        end
      end
      stream++;
      offset = 0;
    endfunction

    // TOKENS
    function void push(input logic [103:0] token, output longint first_seq, output int added);
      longint start;
      longint start_seq;
      start = offset;
      start_seq = seq;
      if (!token[100])
        push_literal(token);
      else
        push_match(token);
      added = int'(offset - start);
      first_seq = added > 0 ? start_seq : -1;
      last_token_bytes = added;
      if (token[101])
        end_stream();
    endfunction

    function void push_literal(input logic [103:0] token);
      int count_field;
      longint start;
      count_field = int'(token[67:64]);
      start = offset;
      if (count_field > 8) begin
        count(proto_count);
        raise(EV_PROTO, 0);
        for (int k = 0; k < 8; k++)
          append(8'd0, 1'b1);
      end else if (count_field == 0) begin
        if (!token[101]) begin
          count(proto_count);
          raise(EV_PROTO, 0);
        end
        return;
      end else begin
        for (int k = 0; k < count_field; k++)
          append(token[8*k +: 8], 1'b0);
      end
      beat_event(start, offset);
    endfunction

    function void push_match(input logic [103:0] token);
      int length;
      int distance;
      int remaining;
      bit beyond;
      length = int'(token[83:68]);
      distance = int'(token[99:84]) + 1;
      if (length == 0) begin
        count(proto_count);
        raise(EV_PROTO, 0);
        return;
      end
      beyond = distance > offset;
      if (beyond) begin
        count(proto_count);
        raise(EV_PROTO, 0);
      end
      // Every beat but the last carries 16 bytes, so a beat that starts
      // inside a word runs into the next one.
      remaining = length;
      while (remaining > 0) begin
        longint start;
        int beat;
        start = offset;
        beat = remaining > 16 ? 16 : remaining;
        if (beyond)
          for (int k = 0; k < beat; k++)
            append(8'd0, 1'b1);
        else if (distance <= near_bytes)
          for (int k = 0; k < beat; k++)
            append(hist_data[(offset - distance) % HISTORY], hist_poison[(offset - distance) % HISTORY],
                   hist_undefined[(offset - distance) % HISTORY]);
        else
          sram_beat(start, beat, distance);
        beat_event(start, offset);
        remaining -= beat;
      end
    endfunction

    function void sram_beat(input longint start, input int beat, input int distance);
      longint first;
      longint first_word;
      longint last_word;
      logic [31:0] data[5];
      bit bad[5];
      logic [3:0] undefined[5];
      first = start - distance;
      first_word = first / 4;
      last_word = (first + beat - 1) / 4;
      for (longint w = first_word; w <= last_word; w++) begin
        int kind;
        int slot;
        slot = int'(w - first_word);
        if (!sram_written[w % WINDOW_WORDS]) begin
          $display("ERROR %s: scoreboard reads SRAM word %0d that was never written", name, w);
          errors++;
        end
        code.decode(sram[w % WINDOW_WORDS], data[slot], kind);
        bad[slot] = kind == CLASS_UNCORRECTABLE;
        undefined[slot] = sram_undefined[w % WINDOW_WORDS];
        if (kind == CLASS_CORRECTED) begin
          count(corr_count);
          raise(EV_CORR, 0);
        end else if (kind == CLASS_UNCORRECTABLE) begin
          count(uncorr_count);
          raise(EV_UNCORR, 0);
        end
      end
      for (int k = 0; k < beat; k++) begin
        longint source;
        int slot;
        source = first + k;
        slot = int'(source / 4 - first_word);
        append(data[slot][8 * int'(source % 4) +: 8], bad[slot], undefined[slot][int'(source % 4)]);
      end
    endfunction
  endclass

endpackage

module mataro_hb_tb;
  import hb_tb_pkg::*;

  localparam int NEAR = hb_pkg::NEAR_BYTES;
  localparam int LATENCY_LIMIT = 7;
  localparam int LATENCY_LITERAL = 6;
  localparam int LATENCY_NEAR_COPY = 7;
  localparam int LATENCY_SRAM_COPY = 7;
  localparam int LANDING_EDGES = 4;
  localparam real MIXED_GOAL = 7.9;
  localparam int MIXED_PAIRS = 32;
  localparam int MIXED_SKIP = 8;
  localparam int LANE_COPY = 4096;
  localparam int MAX_ERRORS = 20;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic ctl_phase = 1'b0;
  logic tok_valid = 1'b0;
  logic [103:0] tok_data = '0;
  logic tok_ready;
  logic out_tvalid;
  logic out_tready = 1'b0;
  logic [127:0] out_tdata;
  logic [15:0] out_tkeep;
  logic [15:0] out_tuser;
  logic out_tlast;
  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mataro_hb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .ctl_phase(ctl_phase),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_ready(tok_ready),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tuser(out_tuser),
    .out_tlast(out_tlast),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  bit trace = 1'b0;
  int errors = 0;
  longint max_cycles = 200000;
  int unsigned prng = 32'h1234_5678;
  hb_scoreboard sb;

  function automatic int unsigned random32();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // CLOCKS
  real period_ns = 1.0;
  longint cycle = 0;
  longint host_count = 0;
  logic host_en = 1'b0;
  logic host_gate = 1'b0;
  logic host_clk;
  int phase_mode = 0;
  int phase_hold = 0;  // falling edges at which ctl_phase keeps its level

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The host follows the block's divider rule: its clock rises on the edge
  // after one that samples ctl_phase high, unless it rose on that edge.
  always @(posedge clk)
    host_en <= ctl_phase & ~host_en;

  always @(negedge clk)
    host_gate <= host_en;

  assign host_clk = clk & host_gate;

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("ERROR [%0t cycle %0d test %s] %s", $time, cycle, test_name, message);
  endfunction

  // CONTROL CLOCK CHECKS
  // The chip times csr_* and irq as two-cycle paths on clk, which holds only while they move on the
  // edges of ctl_clk alone. The bench may not reach inside dut, so those edges come from the divider
  // rule (host_gate is high in each core cycle that ctl_clk starts), and the block's own ctl_clk is seen
  // through its outputs. Both checks read half a core cycle after each rising edge of clk.
  logic [41:0] control_outputs;
  logic [41:0] control_previous;
  bit control_changed = 1'b0;
  int phase_known_edges = 0;  // core edges since ctl_phase was first sampled low

  assign control_outputs = {csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata,
                            csr_rresp, irq};

  always @(posedge clk)
    if (phase_known_edges > 0 || ctl_phase === 1'b0)
      phase_known_edges <= phase_known_edges + 1;

  // The divider has no reset, so the edge that first samples ctl_phase low may clock the control side
  // or not. Judging starts with the edge after it.
  always @(negedge clk) begin : control_clock_check
    bit changed;
    changed = control_outputs !== control_previous;
    if (phase_known_edges >= 2) begin
      if (changed && !host_gate)
        fail($sformatf("control outputs changed on a core edge at which ctl_clk does not rise: %h to %h",
                       control_previous, control_outputs));
      if (changed && control_changed)
        fail("control outputs changed on two consecutive core edges");
    end
    control_changed = changed;
    control_previous = control_outputs;
  end

  // IRQ AROUND A CONTROL RESET
  // irq is judged half a core cycle before each host edge and ctl_rst_n at the edge, as the
  // block's synchronizer samples it. The block may have a control edge at power-up that the host
  // model lacks, which only brings the reset forward.
  int ctl_low_edges = 0;      // host edges that sampled ctl_rst_n low in this reset
  int ctl_high_edges = 99;    // host edges that sampled ctl_rst_n high since that reset
  logic irq_at_reset = 1'b0;  // irq before the control registers saw the reset
  int irq_reset_checks = 0;   // resets that lowered irq from high

  always @(negedge clk) begin : irq_reset_check
    if (host_en) begin
      if (ctl_low_edges == 2 && ctl_high_edges == 0)
        irq_at_reset = irq;
      if (ctl_low_edges >= 3 && ctl_high_edges <= 3) begin
        if (irq !== 1'b0)
          fail($sformatf("irq %b with ctl_rst_n sampled low at %0d control edges and high at %0d since", irq,
                         ctl_low_edges, ctl_high_edges));
        else if (ctl_low_edges == 3 && ctl_high_edges == 0 && irq_at_reset === 1'b1)
          irq_reset_checks++;
      end
    end
  end

  always @(posedge clk)
    if (host_gate) begin
      if (!ctl_rst_n) begin
        if (ctl_high_edges > 0)
          ctl_low_edges = 0;
        ctl_low_edges++;
        ctl_high_edges = 0;
      end else if (ctl_high_edges < 99) begin
        ctl_high_edges++;
      end
    end

  // TOKEN DRIVER STATE
  typedef struct {
    logic [103:0] token;
    int gap;
    realtime queued;
    int tag;
    int epoch;
  } send_t;

  typedef struct {
    longint first_seq;
    longint at_edge;
    int tag;
    logic [103:0] token;
    longint offset;
  } pending_latency_t;

  send_t send_queue[$];
  send_t current;
  bit staged = 1'b0;
  bit presenting = 1'b0;
  int gap_left = 0;
  longint tokens_taken = 0;
  longint last_take_edge = -1;
  longint q_offset = 0;
  int queue_epoch = 0;
  int drive_epoch = 0;
  entry_t ref_q[$];
  bit use_vectors = 1'b0;
  pending_latency_t latency_q[$];
  int latency_worst = 0;
  string latency_worst_token = "";
  int latency_histogram[16];
  int latency_count = 0;
  bit latency_assert = 1'b0;
  int latency_parity_worst[2] = '{0, 0};
  longint tag_first_edge[64];
  longint tag_last_edge[64];
  longint tag_tokens[64];
  int tag_worst_latency[64];
  longint tag_stall_cycles[64];
  longint tag_first_stall[64];
  longint tag_late_stalls[64];
  longint tag_last_seq[64];
  longint tag_first_load[64];  // output register loads of the first byte of a tagged token
  longint tag_last_load[64];
  longint watch_seq = -1;
  longint watch_edge = -1;

  typedef struct {
    longint at_edge;
    logic [103:0] token;
  } take_t;

  bit record_takes = 1'b0;
  take_t takes[$];  // tokens taken while record_takes is set

  // OUTPUT MONITOR STATE
  int ready_mode = 0;
  int ready_percent = 100;
  int stall_left = 0;
  int bp_offset = -1;
  int bp_length = 0;
  bit bp_armed = 1'b0;
  int bp_hole = -1;  // offset of one edge inside the stall window with out_tready high
  longint bp_from = -1;
  longint bp_to = -1;
  longint bp_open = -1;
  bit hold_until_full = 1'b0;  // out_tready low from the next take until tok_ready falls
  longint hold_limit = -1;
  longint full_edge = -1;
  bit prev_valid = 1'b0;
  bit prev_taken = 1'b0;
  logic [127:0] prev_data = '0;
  logic [15:0] prev_keep = '0;
  logic [15:0] prev_user = '0;
  logic prev_last = 1'b0;
  longint beats_seen = 0;
  longint bytes_seen = 0;
  longint poison_bytes_seen = 0;
  longint lasts_seen = 0;
  longint last_load_edge = -1;

  // RESET STATE
  bit checks_on = 1'b0;
  longint core_req_at = 1;
  int core_req_len = 16;
  longint core_release_at = -1;
  longint core_low_edge = -1;
  longint core_high_edge = -1;
  bit core_block_tokens = 1'b0;
  bit out_quiet = 1'b0;
  bit out_exempt = 1'b0;
  int releases_on_ctl_edge = 0;
  int releases_between_ctl_edges = 0;
  longint first_take_after_reset = -1;
  longint ctl_req_at = 1;
  int ctl_req_len = 16;
  longint ctl_release_at = -1;
  longint ctl_low_host = -1;
  longint ctl_high_host = -1;
  bit ctl_sampled = 1'b1;  // the control reset is low from time 0
  longint ctl_resets_started = 0;

  // HOST SAMPLES
  logic s_awready = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic [1:0] s_bresp = '0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic [31:0] s_rdata = '0;
  logic [1:0] s_rresp = '0;
  logic s_irq = 1'b0;
  logic hp_bvalid = 1'b0;
  logic hp_bready = 1'b0;
  logic [1:0] hp_bresp = '0;
  logic hp_rvalid = 1'b0;
  logic hp_rready = 1'b0;
  logic [31:0] hp_rdata = '0;
  bit irq_low_seen = 1'b0;
  logic [3:0] irq_enable_shadow = '0;
  longint control_edge = -1;     // last core edge at which ctl_clk rose
  longint write_take_edge = -1;  // core edge that took the last AXI4-Lite write
  longint read_take_edge = -1;   // core edge that took the last AXI4-Lite read

  // TOKEN BOOKKEEPING
  function automatic longint next_offset(input longint offset, input logic [103:0] token);
    longint added;
    if (!token[100])
      added = token[67:64] > 8 ? 8 : longint'(token[67:64]);
    else
      added = longint'(token[83:68]);
    return token[101] ? 0 : offset + added;
  endfunction

  function automatic void take_token(input longint at_edge);
    longint first_seq;
    int added;
    pending_latency_t pending;
    sb.push(current.token, first_seq, added);
    while (sb.expected.size() > 0) begin
      if (!use_vectors)
        ref_q.push_back(sb.expected[0]);
      void'(sb.expected.pop_front());
    end
    tokens_taken++;
    last_take_edge = at_edge;
    if (record_takes)
      takes.push_back('{at_edge, current.token});
    if (trace)
      $display("TRACE edge %0d token %s count %0d length %0d distance %0d last %0d: %0d bytes from stream %0d offset %0d",
               at_edge, current.token[100] ? "match" : "literal", current.token[67:64], current.token[83:68],
               int'(current.token[99:84]) + 1, current.token[101], added, sb.stream, sb.offset - added);
    if (core_low_edge >= 0 && first_take_after_reset < 0 && at_edge > core_low_edge + 2)
      first_take_after_reset = at_edge;
    if (current.tag > 0 && current.tag < 64) begin
      if (tag_tokens[current.tag] == 0)
        tag_first_edge[current.tag] = at_edge;
      else if (at_edge > tag_last_edge[current.tag] + 1) begin
        if (tag_stall_cycles[current.tag] == 0)
          tag_first_stall[current.tag] = tag_tokens[current.tag];
        tag_stall_cycles[current.tag] += at_edge - tag_last_edge[current.tag] - 1;
        if (tag_tokens[current.tag] >= 2)
          tag_late_stalls[current.tag] += at_edge - tag_last_edge[current.tag] - 1;
      end
      if (added > 0)
        tag_last_seq[current.tag] = first_seq + added - 1;
      tag_last_edge[current.tag] = at_edge;
      tag_tokens[current.tag]++;
    end
    if (added > 0) begin
      pending.first_seq = first_seq;
      pending.at_edge = at_edge;
      pending.tag = current.tag;
      pending.token = current.token;
      pending.offset = current.token[101] ? -1 : sb.offset - added;
      latency_q.push_back(pending);
    end
    out_quiet = 1'b0;
  endfunction

  function automatic void clear_tag(input int tag);
    tag_first_edge[tag] = 0;
    tag_last_edge[tag] = 0;
    tag_tokens[tag] = 0;
    tag_worst_latency[tag] = 0;
    tag_stall_cycles[tag] = 0;
    tag_first_stall[tag] = -1;
    tag_late_stalls[tag] = 0;
    tag_last_seq[tag] = -1;
    tag_first_load[tag] = -1;
    tag_last_load[tag] = -1;
  endfunction

  // BEAT CHECK
  function automatic string entry_text(input entry_t entry);
    string kind;
    kind = entry.kind == ENTRY_BYTE ? "byte" : (entry.kind == ENTRY_END_LATER ? "end after bytes" : "empty stream");
    return $sformatf("%s: stream %0d offset %0d data %02h poison %0d last %0d", kind, entry.stream, entry.offset,
                     entry.data, entry.poison, entry.last);
  endfunction

  function automatic void check_beat(input logic [127:0] data, input logic [15:0] keep, input logic [15:0] user,
                                     input logic last);
    int low;
    int high;
    bit last_required;
    entry_t entry;
    longint word_index;
    int unsigned stream_id;
    beats_seen++;
    if (last)
      lasts_seen++;
    if (trace)
      $display("TRACE edge %0d beat keep %h user %h last %0d data %h", cycle + 1, keep, user, last, data);
    if (keep == 16'd0) begin
      if (!last)
        fail("beat with tkeep zero and tlast low");
      if (data !== '0 || user !== '0)
        fail($sformatf("empty beat carries data %h or poison %h", data, user));
      if (ref_q.size() == 0 || ref_q[0].kind == ENTRY_BYTE)
        fail($sformatf("empty beat with tlast where none is due (next: %s)",
                       ref_q.size() ? entry_text(ref_q[0]) : "nothing"));
      else
        void'(ref_q.pop_front());
      return;
    end
    low = 0;
    while (!keep[low])
      low++;
    high = 15;
    while (!keep[high])
      high--;
    for (int lane = 0; lane < 16; lane++) begin
      if (lane >= low && lane <= high && !keep[lane])
        fail($sformatf("tkeep %h is not contiguous", keep));
      if (!keep[lane] && (data[8*lane +: 8] !== 8'd0 || user[lane] !== 1'b0))
        fail($sformatf("lane %0d has tkeep low but carries data %02h poison %0d", lane, data[8*lane +: 8], user[lane]));
    end
    last_required = 1'b0;
    word_index = -1;
    stream_id = 0;
    for (int lane = low; lane <= high; lane++) begin
      if (!keep[lane])
        continue;
      if (ref_q.size() == 0) begin
        fail($sformatf("lane %0d carries a byte, but no byte is due (tkeep %h)", lane, keep));
        return;
      end
      entry = ref_q[0];
      if (entry.kind != ENTRY_BYTE) begin
        fail($sformatf("stream %0d ended without tlast before this beat (tkeep %h)", entry.stream, keep));
        void'(ref_q.pop_front());
        return;
      end
      if (word_index < 0) begin
        word_index = entry.offset / 16;
        stream_id = entry.stream;
      end
      if (entry.offset % 16 != lane || entry.offset / 16 != word_index || entry.stream != stream_id) begin
        fail($sformatf("lane %0d of a beat with tkeep %h: next due byte is %s", lane, keep, entry_text(entry)));
        return;
      end
      if (user[lane] !== entry.poison)
        fail($sformatf("poison: lane %0d tuser %0d, expected %s", lane, user[lane], entry_text(entry)));
      else if (!entry.poison && !entry.undefined && data[8*lane +: 8] !== entry.data)
        fail($sformatf("data: lane %0d is %02h, expected %s", lane, data[8*lane +: 8], entry_text(entry)));
      if (entry.poison) begin
        poison_bytes_seen++;
      end
      void'(ref_q.pop_front());
      bytes_seen++;
      last_required = entry.last;
    end
    if (last_required && !last)
      fail($sformatf("tlast low on the beat with the last byte of stream %0d (offset %0d)", entry.stream, entry.offset));
    else if (!last_required && last) begin
      if (ref_q.size() > 0 && ref_q[0].kind == ENTRY_END_LATER && ref_q[0].stream == entry.stream)
        void'(ref_q.pop_front());
      else
        fail($sformatf("tlast set on a beat that does not end its stream (last byte %s)", entry_text(entry)));
    end
  endfunction

  // LATENCY
  function automatic string token_text(input logic [103:0] token, input longint offset);
    if (token[100])
      return $sformatf("match length %0d distance %0d at offset %0d", token[83:68], int'(token[99:84]) + 1, offset);
    return $sformatf("literal count %0d at offset %0d", token[67:64], offset);
  endfunction

  function automatic void note_new_beat();
    longint head_seq;
    int count;
    int latency;
    int bound;
    int added;
    int earliest;
    int latest;
    if (out_tkeep == 16'd0 || ref_q.size() == 0 || ref_q[0].kind != ENTRY_BYTE)
      return;
    head_seq = ref_q[0].seq;
    count = $countones(out_tkeep);
    if (watch_seq >= head_seq && watch_seq < head_seq + count)
      watch_edge = cycle;
    while (latency_q.size() > 0 && latency_q[0].first_seq < head_seq + count) begin
      latency = int'(cycle - latency_q[0].at_edge);
      if (latency_q[0].tag > 0 && latency_q[0].tag < 64) begin
        if (latency > tag_worst_latency[latency_q[0].tag])
          tag_worst_latency[latency_q[0].tag] = latency;
        if (tag_first_load[latency_q[0].tag] < 0)
          tag_first_load[latency_q[0].tag] = cycle;
        tag_last_load[latency_q[0].tag] = cycle;
      end
      if (latency_assert && latency_q[0].tag inside {1, 2}) begin
        if (!latency_q[0].token[100])
          bound = LATENCY_LITERAL;
        else if (int'(latency_q[0].token[99:84]) + 1 <= NEAR)
          bound = LATENCY_NEAR_COPY;
        else
          bound = LATENCY_SRAM_COPY;
        if (latency > bound)
          fail($sformatf("%s taken at edge %0d: latency %0d, worst case of its kind %0d",
                         token_text(latency_q[0].token, latency_q[0].offset), latency_q[0].at_edge, latency, bound));

        // Landing four edges after the take, then one edge more for a first
        // beat that fills its word and two otherwise, plus a read slot wait
        // for a match. A last token may complete its word early, so it is
        // held to the bound alone.
        if (latency_q[0].offset >= 0) begin
          if (latency_q[0].token[100])
            added = int'(latency_q[0].token[83:68]);
          else
            added = latency_q[0].token[67:64] > 8 ? 8 : int'(latency_q[0].token[67:64]);
          earliest = LANDING_EDGES + (latency_q[0].offset % 16 + added >= 16 ? 1 : 2);
          latest = earliest + (latency_q[0].token[100] ? 1 : 0);
          if (latency < earliest || latency > latest)
            fail($sformatf("%s taken at edge %0d: latency %0d, expected %0d to %0d",
                           token_text(latency_q[0].token, latency_q[0].offset), latency_q[0].at_edge, latency,
                           earliest, latest));
        end
        if (latency > latency_parity_worst[latency_q[0].at_edge % 2])
          latency_parity_worst[latency_q[0].at_edge % 2] = latency;
        latency_count++;
        latency_histogram[latency > 15 ? 15 : latency]++;
        if (latency > latency_worst) begin
          latency_worst = latency;
          latency_worst_token = token_text(latency_q[0].token, latency_q[0].offset);
        end
        if (latency > LATENCY_LIMIT)
          fail($sformatf("token taken at edge %0d reached the output register at edge %0d: latency %0d > %0d",
                         latency_q[0].at_edge, cycle, latency, LATENCY_LIMIT));
      end
      void'(latency_q.pop_front());
    end
  endfunction

  // HOST SIDE SAMPLING
  function automatic void host_monitor();
    longint at_edge;
    bit in_reset;
    at_edge = host_count + 1;
    s_awready = csr_awready;
    s_wready = csr_wready;
    s_bvalid = csr_bvalid;
    s_bresp = csr_bresp;
    s_arready = csr_arready;
    s_rvalid = csr_rvalid;
    s_rdata = csr_rdata;
    s_rresp = csr_rresp;
    s_irq = irq;
    control_edge = cycle + 1;
    if (csr_awvalid && csr_awready)
      write_take_edge = cycle + 1;
    if (csr_arvalid && csr_arready)
      read_take_edge = cycle + 1;
    if (!ctl_rst_n && ctl_sampled) begin
      ctl_low_host = at_edge;
      ctl_high_host = -1;
    end
    if (ctl_rst_n && !ctl_sampled)
      ctl_high_host = at_edge;
    ctl_sampled = ctl_rst_n;
    if (checks_on) begin
      if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, irq}))
        fail("control-side output unknown");
      in_reset = ctl_low_host >= 0 && at_edge >= ctl_low_host && (ctl_high_host < 0 || at_edge <= ctl_high_host + 1);
      if (in_reset && at_edge >= ctl_low_host + 3) begin
        if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)
          fail($sformatf("AXI4-Lite handshake signals active in control reset (host edge %0d, reset from %0d)", at_edge,
                         ctl_low_host));
      end else if (!in_reset) begin
        if (hp_bvalid && !hp_bready && (!csr_bvalid || csr_bresp != hp_bresp))
          fail("csr_bvalid dropped or bresp changed before the response was taken");
        if (hp_rvalid && !hp_rready && (!csr_rvalid || csr_rdata != hp_rdata))
          fail($sformatf("csr_rvalid dropped or rdata changed before the data was taken (%h to %h)", hp_rdata,
                         csr_rdata));
      end
      if (csr_bvalid && csr_bresp != 2'b00)
        fail($sformatf("bresp %0d", csr_bresp));
      if (csr_rvalid && csr_rresp != 2'b00)
        fail($sformatf("rresp %0d", csr_rresp));
      if (!irq)
        irq_low_seen = 1'b1;
    end
    hp_bvalid = csr_bvalid;
    hp_bready = csr_bready;
    hp_bresp = csr_bresp;
    hp_rvalid = csr_rvalid;
    hp_rready = csr_rready;
    hp_rdata = csr_rdata;
    host_count = at_edge;
  endfunction

  // CORE SIDE, ONE CALL PER CYCLE AT THE FALLING EDGE
  function automatic void reset_control(input longint at_edge);
    if (core_req_at >= 0 && at_edge >= core_req_at) begin
      rst_n = 1'b0;
      core_low_edge = at_edge;
      core_high_edge = -1;
      core_release_at = at_edge + core_req_len;
      core_req_at = -1;
      core_block_tokens = 1'b1;
      out_exempt = 1'b1;
      first_take_after_reset = -1;
      while (send_queue.size() > 0 && send_queue[0].epoch != queue_epoch)
        void'(send_queue.pop_front());
      staged = 1'b0;
      presenting = 1'b0;
      gap_left = 0;
      bp_from = -1;
      bp_to = -1;
    end
    if (!rst_n && core_release_at >= 0 && at_edge >= core_release_at) begin
      rst_n = 1'b1;
      core_high_edge = at_edge;
      core_release_at = -1;
      if (host_en)
        releases_on_ctl_edge++;
      else
        releases_between_ctl_edges++;
    end
    if (core_low_edge >= 0 && at_edge == core_low_edge + 3) begin
      sb.core_reset();
      ref_q.delete();
      latency_q.delete();
      drive_epoch = queue_epoch;
      core_block_tokens = 1'b0;
      out_quiet = 1'b1;
      prev_valid = 1'b0;
      checks_on = 1'b1;
    end
    if (ctl_req_at >= 0 && at_edge >= ctl_req_at) begin
      ctl_rst_n = 1'b0;
      ctl_release_at = at_edge + ctl_req_len;
      ctl_req_at = -1;
      ctl_resets_started++;
      irq_enable_shadow = 4'h0;
    end
    if (!ctl_rst_n && ctl_release_at >= 0 && at_edge >= ctl_release_at) begin
      ctl_rst_n = 1'b1;
      ctl_release_at = -1;
    end
    if (phase_mode == 1)
      ctl_phase = 1'b1;
    else if (phase_hold > 0)
      phase_hold--;
    else
      ctl_phase = ~ctl_phase;
  endfunction

  function automatic void choose_ready(input longint at_edge);
    if (hold_until_full && at_edge > hold_limit)
      hold_until_full = 1'b0;
    if (hold_until_full)
      out_tready = 1'b0;
    else if (bp_from >= 0 && at_edge >= bp_from && at_edge <= bp_to && at_edge != bp_open)
      out_tready = 1'b0;
    else if (ready_mode == 1)
      out_tready = chance(ready_percent);
    else if (ready_mode == 2) begin
      if (stall_left > 0) begin
        stall_left--;
        out_tready = 1'b0;
      end else begin
        out_tready = 1'b1;
        if (chance(3))
          stall_left = random_range(1, 60);
      end
    end else
      out_tready = 1'b1;
  endfunction

  function automatic void output_monitor(input longint at_edge);
    bit holding;
    if (out_exempt && core_low_edge >= 0 && at_edge > core_low_edge + 2 && !out_quiet)
      out_exempt = 1'b0;
    if (!checks_on)
      return;
    if ($isunknown({tok_ready, out_tvalid}) || out_tvalid && $isunknown({out_tlast, out_tkeep, out_tuser}))
      fail("core-side output unknown");
    if (core_low_edge >= 0 && at_edge >= core_low_edge + 3 && (core_high_edge < 0 || at_edge <= core_high_edge + 2)
        && tok_ready)
      fail($sformatf("tok_ready high in core reset (edge %0d, pin low from %0d to %0d)", at_edge, core_low_edge,
                     core_high_edge));
    if (out_quiet && out_tvalid) begin
      fail("out_tvalid high after a core reset before any new token was taken");
      return;
    end
    holding = prev_valid && !prev_taken;
    if (holding && !out_exempt) begin
      if (!out_tvalid)
        fail("out_tvalid dropped before the beat was taken");
      else if (out_tdata != prev_data || out_tkeep != prev_keep || out_tuser != prev_user || out_tlast != prev_last)
        fail("output beat changed before it was taken");
    end
    if (out_tvalid && !holding) begin
      note_new_beat();
      if (out_tlast)
        last_load_edge = cycle;
    end
    if (out_tvalid && out_tready && !out_quiet)
      check_beat(out_tdata, out_tkeep, out_tuser, out_tlast);
    prev_valid = out_tvalid;
    prev_taken = out_tvalid && out_tready;
    prev_data = out_tdata;
    prev_keep = out_tkeep;
    prev_user = out_tuser;
    prev_last = out_tlast;
  endfunction

  function automatic void token_driver(input longint at_edge);
    if (core_block_tokens) begin
      tok_valid = 1'b0;
      tok_data = {random64(), random64()};
      return;
    end
    if (hold_until_full && takes.size() > 0 && !tok_ready) begin
      full_edge = at_edge;
      hold_until_full = 1'b0;
    end
    if (!staged && send_queue.size() > 0 && send_queue[0].queued < $realtime && send_queue[0].epoch == drive_epoch) begin
      current = send_queue.pop_front();
      staged = 1'b1;
      gap_left = current.gap;
    end
    if (staged && !presenting) begin
      if (gap_left > 0)
        gap_left--;
      else
        presenting = 1'b1;
    end
    tok_valid = presenting;
    tok_data = presenting ? current.token : {random64(), random64()};
    if (tok_valid && tok_ready) begin
      take_token(at_edge);
      if (bp_armed) begin
        bp_from = at_edge + bp_offset;
        bp_to = at_edge + bp_offset + bp_length - 1;
        bp_open = bp_hole >= 0 ? at_edge + bp_hole : -1;
        bp_armed = 1'b0;
      end
      staged = 1'b0;
      presenting = 1'b0;
    end
  endfunction

  always @(negedge clk) begin : core_side
    longint at_edge;
    at_edge = cycle + 1;
    if (host_en)
      host_monitor();
    reset_control(at_edge);
    choose_ready(at_edge);
    output_monitor(at_edge);
    token_driver(at_edge);
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      finish_run();
    end
  end

  function automatic void finish_run();
    if (errors == 0 && sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors + sb.errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // CORE-SIDE TASKS
  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send(input logic [103:0] token, input int gap = 0, input int tag = 0);
    send_t entry;
    entry.token = token;
    entry.gap = gap;
    entry.queued = $realtime;
    entry.tag = tag;
    entry.epoch = queue_epoch;
    send_queue.push_back(entry);
    q_offset = next_offset(q_offset, token);
  endfunction

  function automatic void send_literal_bytes(input int count, input bit last = 1'b0, input int tag = 0);
    int left;
    left = count;
    while (left > 0) begin
      int chunk;
      chunk = left > 8 ? 8 : left;
      send(literal_token(random64(), chunk, last && chunk == left), 0, tag);
      left -= chunk;
    end
  endfunction

  function automatic void pad_to(input int lane);
    int need;
    need = int'((lane - q_offset % 16 + 16) % 16);
    send_literal_bytes(need);
  endfunction

  task automatic fill_queue_limit(input int limit);
    int guard;
    guard = 0;
    while (send_queue.size() > limit) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("token link does not take tokens");
        return;
      end
    end
  endtask

  task automatic wait_sent();
    longint progress;
    int still;
    progress = tokens_taken;
    still = 0;
    while (send_queue.size() > 0 || staged) begin
      @(posedge clk);
      if (tokens_taken != progress) begin
        progress = tokens_taken;
        still = 0;
      end else if (++still > 5000) begin
        fail($sformatf("no token taken for 5000 cycles (%0d queued)", send_queue.size()));
        send_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_idle(input int extra = 12);
    longint progress;
    int still;
    wait_sent();
    progress = bytes_seen + beats_seen;
    still = 0;
    while (ref_q.size() > 0) begin
      @(posedge clk);
      if (bytes_seen + beats_seen != progress) begin
        progress = bytes_seen + beats_seen;
        still = 0;
      end else if (++still > 3000) begin
        fail($sformatf("output stalled with %0d entries due, next %s", ref_q.size(), entry_text(ref_q[0])));
        ref_q.delete();
      end
    end
    tick(extra);
  endtask

  function automatic void core_reset_at(input longint at_edge, input int length = 4);
    if (at_edge <= cycle + 1)
      fail("core reset requested too late");
    core_req_len = length;
    core_req_at = at_edge;
    queue_epoch++;
    q_offset = 0;
  endfunction

  function automatic void ctl_reset_at(input longint at_edge, input int length = 8);
    if (at_edge <= cycle + 1)
      fail("control reset requested too late");
    ctl_req_len = length;
    ctl_req_at = at_edge;
  endfunction

  task automatic wait_resets_done();
    while (core_req_at >= 0 || ctl_req_at >= 0 || !rst_n || !ctl_rst_n
           || core_low_edge >= 0 && cycle < core_low_edge + 4)
      @(posedge clk);
    tick(4);
  endtask

  task automatic initial_reset();
    core_req_at = 1;
    core_req_len = 16;
    ctl_req_at = 1;
    ctl_req_len = 16;
    wait_resets_done();
    tick(8);
  endtask

  // HOST TASKS
  task automatic host_sync();
    @(posedge host_clk);
    @(negedge clk);
  endtask

  task automatic write_engine(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int b_delay, input bit abortable, output bit aborted);
    int waited;
    longint taken_at;
    longint resets;
    aborted = 1'b0;
    resets = ctl_resets_started;
    host_sync();
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_bready = b_delay == 0;
    waited = 0;
    forever begin
      host_sync();
      if (abortable && (ctl_resets_started != resets || !ctl_rst_n)) begin
        aborted = 1'b1;
        break;
      end
      if (s_awready || s_wready) begin
        if (!(s_awready && s_wready))
          fail("write address and write data taken on different edges");
        break;
      end
      if (++waited > 64) begin
        fail($sformatf("write to %h not taken", address));
        aborted = 1'b1;
        break;
      end
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_awaddr = 12'(random32());
    csr_wdata = random32();
    csr_wstrb = 4'(random32());
    if (aborted) begin
      csr_bready = 1'b0;
      return;
    end
    taken_at = host_count;
    waited = 0;
    forever begin
      if (waited >= b_delay)
        csr_bready = 1'b1;
      host_sync();
      if (abortable && (ctl_resets_started != resets || !ctl_rst_n)) begin
        aborted = 1'b1;
        break;
      end
      if (host_count == taken_at + 1 && !s_bvalid)
        fail($sformatf("write to %h taken at host edge %0d has no response in the next control cycle", address,
                       taken_at));
      if (s_bvalid && csr_bready)
        break;
      if (++waited > 64) begin
        fail($sformatf("write response to %h missing", address));
        break;
      end
    end
    csr_bready = 1'b0;
  endtask

  task automatic read_engine(input logic [11:0] address, input int r_delay, input bit abortable,
                             output logic [31:0] data, output bit aborted);
    int waited;
    longint taken_at;
    longint resets;
    aborted = 1'b0;
    data = '0;
    resets = ctl_resets_started;
    host_sync();
    csr_arvalid = 1'b1;
    csr_araddr = address;
    csr_rready = r_delay == 0;
    waited = 0;
    forever begin
      host_sync();
      if (abortable && (ctl_resets_started != resets || !ctl_rst_n)) begin
        aborted = 1'b1;
        break;
      end
      if (s_arready)
        break;
      if (++waited > 64) begin
        fail($sformatf("read of %h not taken", address));
        aborted = 1'b1;
        break;
      end
    end
    csr_arvalid = 1'b0;
    csr_araddr = 12'(random32());
    if (aborted) begin
      csr_rready = 1'b0;
      return;
    end
    taken_at = host_count;
    waited = 0;
    forever begin
      if (waited >= r_delay)
        csr_rready = 1'b1;
      host_sync();
      if (abortable && (ctl_resets_started != resets || !ctl_rst_n)) begin
        aborted = 1'b1;
        break;
      end
      if (host_count == taken_at + 1 && !s_rvalid)
        fail($sformatf("read of %h taken at host edge %0d has no data in the next control cycle", address, taken_at));
      if (s_rvalid && csr_rready) begin
        data = s_rdata;
        break;
      end
      if (++waited > 64) begin
        fail($sformatf("read data of %h missing", address));
        break;
      end
    end
    csr_rready = 1'b0;
  endtask

  // One process per channel runs the transfers, so that their code exists once
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_delay = 0;
  bit write_abortable = 1'b0;
  bit write_aborted = 1'b0;
  int write_posted = 0;
  int write_done = 0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  int read_delay = 0;
  bit read_abortable = 1'b0;
  bit read_aborted = 1'b0;
  int read_posted = 0;
  int read_done = 0;

  initial
    forever begin
      wait (write_posted != write_done);
      write_engine(write_address, write_data, write_strobe, write_delay, write_abortable, write_aborted);
      write_done = write_posted;
    end

  initial
    forever begin
      wait (read_posted != read_done);
      read_engine(read_address, read_delay, read_abortable, read_data, read_aborted);
      read_done = read_posted;
    end

  task automatic csr_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int b_delay, input bit abortable, output bit aborted);
    wait (write_posted == write_done);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delay = b_delay;
    write_abortable = abortable;
    write_posted++;
    wait (write_done == write_posted);
    aborted = write_aborted;
  endtask

  task automatic csr_read_full(input logic [11:0] address, input int r_delay, input bit abortable,
                               output logic [31:0] data, output bit aborted);
    wait (read_posted == read_done);
    read_address = address;
    read_delay = r_delay;
    read_abortable = abortable;
    read_posted++;
    wait (read_done == read_posted);
    data = read_data;
    aborted = read_aborted;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit aborted;
    csr_write_full(address, data, strobe, 0, 1'b0, aborted);
    if (address == ADDR_IRQ_ENABLE) begin
      for (int k = 0; k < 4; k++)
        if (strobe[0])
          irq_enable_shadow[k] = data[k];
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    bit aborted;
    csr_read_full(address, 0, 1'b0, data, aborted);
  endtask

  task automatic expect_csr(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic check_status(input string what);
    logic [31:0] value;
    csr_read(ADDR_STATUS, value);
    if (value[3:0] !== sb.status)
      fail($sformatf("%s: STATUS[3:0] %b, expected %b", what, value[3:0], sb.status));
    if (value[8] !== sb.inj_armed)
      fail($sformatf("%s: STATUS.INJ_ARMED %0d, expected %0d", what, value[8], sb.inj_armed));
    expect_csr(ADDR_CORR_COUNT, 32'(sb.corr_count), 32'hFFFF, {what, ": CORR_COUNT"});
    expect_csr(ADDR_UNCORR_COUNT, 32'(sb.uncorr_count), 32'hFFFF, {what, ": UNCORR_COUNT"});
    expect_csr(ADDR_PROTO_COUNT, 32'(sb.proto_count), 32'hFFFF, {what, ": PROTO_COUNT"});
    if (sb.fp_valid) begin
      expect_csr(ADDR_FP_LO, sb.fp_offset[31:0], 32'hFFFF_FFFF, {what, ": FP_OFFSET_LO"});
      expect_csr(ADDR_FP_HI, sb.fp_offset[63:32], 32'hFFFF_FFFF, {what, ": FP_OFFSET_HI"});
    end
    host_sync();
    host_sync();
    if (s_irq !== |(sb.status & irq_enable_shadow))
      fail($sformatf("%s: irq %0d with STATUS %b and IRQ_ENABLE %b", what, s_irq, sb.status, irq_enable_shadow));
  endtask

  task automatic clear_status(input bit [3:0] mask);
    csr_write(ADDR_STATUS, {28'd0, mask});
    sb.clear_status(mask);
  endtask

  task automatic arm_injection(input int bank, input logic [31:0] data_mask, input logic [6:0] check_mask);
    logic [31:0] value;
    csr_write(ADDR_INJ_DATA, data_mask);
    csr_write(ADDR_INJ_CHECK, {25'd0, check_mask});
    csr_write(ADDR_INJ_CTRL, 32'h100 | 32'(bank));
    repeat (8)
      host_sync();
    csr_read(ADDR_STATUS, value);
    if (!value[8])
      fail("STATUS.INJ_ARMED low after an arm");
    csr_read(ADDR_INJ_CTRL, value);
    if (value[8:0] !== (9'h100 | 9'(bank)))
      fail($sformatf("INJ_CTRL reads %h after arming bank %0d", value, bank));
    sb.arm(bank, data_mask, check_mask);
    if (trace)
      $display("TRACE edge %0d armed bank %0d data %h check %h", cycle, bank, data_mask, check_mask);
  endtask

  // RANDOM TOKENS
  function automatic logic [103:0] random_token(input longint offset, input int error_percent);
    int roll;
    int distance;
    int length;
    roll = random_range(0, 999);
    if (roll < error_percent * 10) begin
      case (random_range(0, 3))
        0: return literal_token(random64(), random_range(9, 15), 1'b0);
        1: return literal_token(random64(), 0, 1'b0);
        2: return match_token(0, random_range(1, 65536), 1'b0);
        default: return match_token(random_range(1, 30), int'(offset) + 1 > 65536 ? 65536 : int'(offset) + 1, 1'b0);
      endcase
    end
    if (offset == 0 || roll < 450)
      return literal_token(random64(), random_range(1, 8), 1'b0);
    case (random_range(0, 4))
      0: distance = random_range(1, offset < 15 ? int'(offset) : 15);
      1: distance = random_range(1, offset < NEAR ? int'(offset) : NEAR);
      2: distance = offset > NEAR + 2 ? random_range(NEAR - 2, NEAR + 2) : random_range(1, int'(offset));
      default: distance = random_range(1, offset > 65536 ? 65536 : int'(offset));
    endcase
    length = chance(85) ? random_range(1, 24) : random_range(25, 300);
    return match_token(length, distance, 1'b0);
  endfunction

  task automatic random_traffic(input int tokens, input int error_percent, input int stream_percent);
    for (int i = 0; i < tokens; i++) begin
      logic [103:0] token;
      token = random_token(q_offset, error_percent);
      if (chance(stream_percent) || q_offset > 60000)
        token[101] = 1'b1;
      send(token, chance(8) ? random_range(1, 12) : 0);
      fill_queue_limit(6);
    end
  endtask

  // MODEL CASES
  // The slot parity of a take is fixed by the edge number between core
  // resets, so each case is run with its first token taken on both.
  task automatic at_parity(input int parity);
    @(posedge clk);
    #(period_ns / 4.0);
    if ((cycle + 1) % 2 != parity) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  function automatic void check_parity(input int tag, input int parity, input string what);
    if (tag_tokens[tag] == 0)
      fail($sformatf("%s: no token taken", what));
    else if (tag_first_edge[tag] % 2 != parity)
      fail($sformatf("%s: first token taken at edge %0d, not on parity %0d", what, tag_first_edge[tag], parity));
  endfunction

  function automatic void new_stream();
    if (q_offset != 0)
      send(end_token());
  endfunction

  // case 1: a literal after a near match beat, from a stream start
  task automatic case_literal_after_near_beat();
    int fewest;
    int most;
    fewest = 99;
    most = 0;
    for (int start = 0; start < 16; start++)
      for (int parity = 0; parity < 2; parity++) begin
        if (start == 0)
          new_stream();
        pad_to(start);
        wait_idle(4);
        clear_tag(50);
        at_parity(parity);
        send(literal_token(random64(), 8, 1'b0), 0, 50);
        send(literal_token(random64(), 8, 1'b0), 0, 50);
        send(match_token(12, 1, 1'b0), 0, 50);
        send(literal_token(random64(), 8, 1'b0), 0, 50);
        wait_idle(2);
        check_parity(50, parity, "literal after a near beat");
        if (start == 0) begin
          fewest = tag_stall_cycles[50] < fewest ? int'(tag_stall_cycles[50]) : fewest;
          most = tag_stall_cycles[50] > most ? int'(tag_stall_cycles[50]) : most;
        end
      end
    if (most > 1 || fewest != 0)
      fail($sformatf("literals 8, 8, match 12 at distance 1, literal 8: tok_ready low for %0d to %0d edges", fewest,
                     most));
  endtask

  // case 2: copies at short distances as soon as their bytes exist
  task automatic case_copy_behind_writes();
    int distances[] = '{28, 32, 33, NEAR, NEAR + 1};
    foreach (distances[i])
      for (int start = 0; start < 16; start++) begin
        new_stream();
        send_literal_bytes(start + distances[i] - 28);
        send(literal_token(random64(), 4, 1'b0));
        send(literal_token(random64(), 8, 1'b0));
        send(literal_token(random64(), 8, 1'b0));
        send(literal_token(random64(), 8, 1'b0));
        send(match_token(4, distances[i], 1'b0));
        send(match_token(4 + start, distances[i], 1'b0));
        fill_queue_limit(8);
      end
    new_stream();
    wait_idle();
  endtask

  // case 3: copies from SRAM at the nearest distances, the source made at full rate
  task automatic case_nearest_sram_copies();
    for (int step = 1; step <= 16; step++)
      for (int start = 0; start < 16; start += 3) begin
        new_stream();
        send_literal_bytes(start + 16);
        if (step % 2)
          send(match_token(NEAR + step, 16, 1'b0));
        else
          send_literal_bytes(NEAR + step);
        send(match_token(16 + step, NEAR + step, 1'b0));
        send(match_token(3, NEAR + step, 1'b0));
        fill_queue_limit(8);
      end
    new_stream();
    wait_idle();
  endtask

  // case 4: out_tready low from the start of a stream of 100 literal bytes
  task automatic case_room_stall();
    for (int parity = 0; parity < 2; parity++)
      for (int length = 24; length <= 40; length += 16) begin
        new_stream();
        wait_idle(4);
        clear_tag(51);
        at_parity(parity);
        bp_offset = 0;
        bp_length = length;
        bp_armed = 1'b1;
        send(literal_token(random64(), 8, 1'b0), 0, 51);
        send(literal_token(random64(), 4, 1'b0), 0, 51);
        for (int i = 0; i < 11; i++)
          send(literal_token(random64(), 8, i == 10), 0, 51);
        wait_idle(4);
        check_parity(51, parity, "literals against a stalled output");
        if (tag_stall_cycles[51] == 0)
          fail("100 literal bytes against a stalled output: tok_ready never fell");
      end
  endtask

  // case 6: out_tready low for 16 edges in each cycle of a 3-beat match
  task automatic case_stalled_match();
    for (int far = 0; far < 2; far++)
      for (int parity = 0; parity < 2; parity++)
        for (int offset = 0; offset < 14; offset++) begin
          pad_to(far ? 0 : 8);
          wait_idle(4);
          clear_tag(52);
          at_parity(parity);
          bp_offset = offset;
          bp_length = 16;
          bp_armed = 1'b1;
          send(match_token(40, far ? NEAR + 20 : 20, 1'b0), 0, 52);
          send(literal_token(random64(), 3, 1'b0), 0, 52);
          wait_idle(4);
          check_parity(52, parity, "3-beat match against a stalled output");
        end
  endtask

  // case 7: a literal right after a match from SRAM
  task automatic case_literal_after_bank_beat();
    int distances[] = '{NEAR + 1, NEAR + 2, NEAR + 9, NEAR + 16, NEAR + 17, 300, 1000, 4095};
    int round;
    round = 0;
    send_literal_bytes(4200);
    for (int length = 1; length <= 16; length++)
      for (int count = 1; count <= 8; count++)
        for (int parity = 0; parity < 2; parity++)
          for (int stalled = 0; stalled < 2; stalled++) begin
            pad_to(round % 16);
            wait_idle(2);
            clear_tag(53);
            at_parity(parity);
            if (stalled) begin
              bp_offset = round % 5;
              bp_length = 3 + round % 6;
              bp_armed = 1'b1;
            end
            send(match_token(length, distances[round % $size(distances)], 1'b0), 0, 53);
            send(literal_token(random64(), count, 1'b0), 0, 53);
            wait_idle(2);
            check_parity(53, parity, "literal after a bank beat");
            round++;
          end
    new_stream();
    wait_idle();
  endtask

  // case 8: one tlast per stream when the next stream starts at once
  task automatic case_stream_boundary();
    for (int parity = 0; parity < 2; parity++) begin
      new_stream();
      wait_idle(4);
      clear_tag(54);
      at_parity(parity);
      send(literal_token(random64(), 8, 1'b0), 0, 54);
      send(literal_token(random64(), 4, 1'b0), 0, 54);
      send(literal_token(random64(), 8, 1'b1), 0, 54);
      send(literal_token(random64(), 4, 1'b0), 0, 54);
      send(end_token());
      wait_idle(4);
      check_parity(54, parity, "stream boundary");
      if (tag_stall_cycles[54] > 1)
        fail($sformatf("literals 8, 4, 8 with last, then 4: tok_ready low for %0d edges", tag_stall_cycles[54]));
    end
  endtask

  // case 9: one-word streams on consecutive cycles share a bank write register
  task automatic case_one_word_streams();
    for (int parity = 0; parity < 2; parity++)
      for (int first = 1; first <= 8; first++)
        for (int second = 1; second <= 8; second++) begin
          new_stream();
          wait_idle(2);
          clear_tag(55);
          at_parity(parity);
          send(literal_token(random64(), first, 1'b1), 0, 55);
          send(literal_token(random64(), second, 1'b1), 0, 55);
          if (first == second)
            send(literal_token(random64(), 4, 1'b1), 0, 55);
          wait_idle(2);
          check_parity(55, parity, "one-word streams");
        end
  endtask

  // case 10: an empty stream right after a stream ended by a token without bytes
  task automatic case_two_empty_ends();
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset < 12; offset++) begin
        new_stream();
        wait_idle(4);
        clear_tag(56);
        at_parity(parity);
        bp_offset = offset;
        bp_length = 8;
        bp_armed = 1'b1;
        send(literal_token(random64(), 4, 1'b0), 0, 56);
        send(match_token(12, 4, 1'b0), 0, 56);
        send(literal_token(random64(), 8, 1'b0), 0, 56);
        send(match_token(8, 16, 1'b0), 0, 56);
        send(end_token(), 0, 56);
        send(end_token(), 0, 56);
        wait_idle(4);
        check_parity(56, parity, "two ends without bytes");
      end
  endtask

  // case 5: a lone literal leaves by the two-edge rule unless it ends its word
  task automatic case_lone_literal();
    for (int start = 0; start < 16; start++)
      for (int parity = 0; parity < 2; parity++) begin
        pad_to(start);
        wait_idle(4);
        clear_tag(57);
        at_parity(parity);
        send(literal_token(random64(), 1, 1'b0), 0, 57);
        wait_idle(4);
        check_parity(57, parity, "lone literal");
        if (tag_worst_latency[57] != (start == 15 ? LANDING_EDGES + 1 : LANDING_EDGES + 2))
          fail($sformatf("lone 1-byte literal at lane %0d: latency %0d", start, tag_worst_latency[57]));
      end
    new_stream();
    wait_idle();
  endtask

  // 8-byte literals alternating with 8-byte matches from lane 0
  task automatic mixed_rate(input int distance, input int tag);
    real rate;
    new_stream();
    send_literal_bytes(1008);
    wait_idle(4);
    clear_tag(tag);
    for (int i = 0; i < 200; i++) begin
      send(literal_token(random64(), 8, 1'b0), 0, tag);
      send(match_token(8, distance, 1'b0), 0, tag);
      fill_queue_limit(16);
    end
    wait_sent();
    rate = 8.0 * real'(tag_tokens[tag]) / real'(tag_last_edge[tag] - tag_first_edge[tag] + 1);
    $display("8-byte literals alternating with 8-byte matches at distance %0d: %0.2f bytes per cycle", distance, rate);
    new_stream();
    wait_idle();
  endtask

  // case 12: literals right after bank and near beats, in both orders
  task automatic case_literal_between_beats();
    int far[] = '{NEAR + 1, NEAR + 7, 1000, 4095};
    new_stream();
    send_literal_bytes(4200);
    for (int start = 0; start < 16; start++)
      for (int parity = 0; parity < 2; parity++) begin
        pad_to(start);
        wait_idle(2);
        clear_tag(44);
        at_parity(parity);
        send(match_token(8, far[start % 4], 1'b0), 0, 44);
        send(literal_token(random64(), 8, 1'b0), 0, 44);
        send(match_token(8, 1 + start, 1'b0), 0, 44);
        send(literal_token(random64(), 8, 1'b0), 0, 44);
        send(match_token(4 + start, NEAR - start, 1'b0), 0, 44);
        send(match_token(5 + start, far[(start + parity) % 4], 1'b0), 0, 44);
        send(literal_token(random64(), 1 + start % 8, 1'b0), 0, 44);
        send(match_token(20, 16 + start, 1'b0), 0, 44);
        send(match_token(3, far[(start + 2) % 4], 1'b0), 0, 44);
        send(literal_token(random64(), 8 - start % 8, 1'b0), 0, 44);
        wait_idle(2);
        check_parity(44, parity, "literals between bank and near beats");
      end
    new_stream();
    wait_idle();
  endtask

  // case 13: matches at NEAR_BYTES and NEAR_BYTES + 1 as soon as their source exists
  task automatic case_near_edge_after_literals();
    for (int start = 0; start < 16; start++)
      for (int parity = 0; parity < 2; parity++) begin
        new_stream();
        wait_idle(2);
        clear_tag(45);
        at_parity(parity);
        send_literal_bytes(start, 1'b0, 45);
        for (int i = 0; i < NEAR / 8; i++)
          send(literal_token(random64(), 8, 1'b0), 0, 45);
        send(match_token(8, NEAR, 1'b0), 0, 45);
        send(literal_token(random64(), 8, 1'b0), 0, 45);
        send(match_token(8, NEAR + 1, 1'b0), 0, 45);
        send(literal_token(random64(), 8, 1'b0), 0, 45);
        send(match_token(16 + start, parity ? NEAR : NEAR + 1, 1'b0), 0, 45);
        send(match_token(1 + start, parity ? NEAR + 1 : NEAR, 1'b0), 0, 45);
        send(literal_token(random64(), 3, 1'b0), 0, 45);
        send(match_token(8, NEAR + 1, 1'b1), 0, 45);
        wait_idle(2);
        check_parity(45, parity, "matches at the near-buffer depth after literals");
      end
  endtask

  // case 14: streams ended by tokens without bytes inside alternating traffic
  task automatic case_empty_ends_in_mixed();
    for (int start = 0; start < 16; start++)
      for (int parity = 0; parity < 2; parity++) begin
        new_stream();
        wait_idle(2);
        clear_tag(46);
        at_parity(parity);
        send_literal_bytes(start, 1'b0, 46);
        send(literal_token(random64(), 8, 1'b0), 0, 46);
        send(match_token(8, 8, 1'b0), 0, 46);
        send(end_token(), 0, 46);
        send(literal_token(random64(), 8, 1'b0), 0, 46);
        send(match_token(8, 3, 1'b0), 0, 46);
        send(literal_token(random64(), 8, 1'b0), 0, 46);
        send(end_token(), 0, 46);
        send(end_token(), 0, 46);
        send(literal_token(random64(), 1 + start % 8, 1'b0), 0, 46);
        send(match_token(8 + start, 1, 1'b0), 0, 46);
        send(end_token(), 0, 46);
        send_literal_bytes(NEAR + 16 + start, 1'b0, 46);
        send(literal_token(random64(), 8, 1'b0), 0, 46);
        send(match_token(8, NEAR + 1 + start, 1'b0), 0, 46);
        send(literal_token(random64(), 8, 1'b0), 0, 46);
        send(match_token(8, NEAR - start, 1'b0), 0, 46);
        send(end_token(), 0, 46);
        send(literal_token(random64(), 8, 1'b0), 0, 46);
        send(match_token(8, 8, 1'b0), 0, 46);
        send(end_token(), 0, 46);
        wait_idle(2);
        check_parity(46, parity, "empty stream ends between literals and matches");
      end
  endtask

  // case 15: a match beat with poisoned bytes followed at once by a literal
  task automatic case_poisoned_beat_then_literal();
    int round;
    round = 0;
    for (int far = 0; far < 2; far++)
      for (int variant = 0; variant < 3; variant++)
        for (int start = 0; start < 16; start += 5) begin
          longint poisoned_at;
          int distance;
          new_stream();
          send_literal_bytes(20 + start + round % 4);
          poisoned_at = q_offset;
          send(literal_token(random64(), 9 + round % 7, 1'b0));
          send_literal_bytes(far ? NEAR + 20 : 30);
          pad_to(start);
          wait_idle();
          clear_status(4'hF);
          clear_tag(47);
          at_parity(round % 2);
          distance = int'(q_offset - poisoned_at) + 3;
          if (variant == 2)
            send(literal_token(random64(), 10, 1'b0), 0, 47);
          send(match_token(12, distance, 1'b0), 0, 47);
          send(literal_token(random64(), variant == 1 ? 11 : 8, 1'b0), 0, 47);
          send(literal_token(random64(), 8, 1'b1), 0, 47);
          wait_idle();
          check_parity(47, round % 2, "poisoned match beat then a literal");
          check_status($sformatf("poisoned %s beat then a literal, variant %0d, lane %0d", far ? "bank" : "near",
                                 variant, start));
          round++;
        end
    clear_status(4'hF);
  endtask

  // case 16: out_tready low for one to five edges inside alternating traffic
  task automatic case_mixed_stalls();
    int distances[] = '{40, NEAR, NEAR + 1, 1000, 4000};
    int round;
    round = 0;
    new_stream();
    send_literal_bytes(4100);
    for (int length = 1; length <= 5; length++)
      for (int offset = 3; offset <= 12; offset++) begin
        pad_to((3 * length + offset) % 16);
        wait_idle(2);
        bp_offset = offset;
        bp_length = length;
        bp_armed = 1'b1;
        for (int i = 0; i < 12; i++) begin
          send(literal_token(random64(), 8, 1'b0));
          send(match_token(8, distances[(round + i / 4) % $size(distances)], 1'b0));
        end
        wait_idle(2);
        round++;
      end
    new_stream();
    wait_idle();
  endtask

  // case 17: 16-byte matches from lane 9 back to back, one beat each
  task automatic case_wrapping_beats();
    int distances[] = '{8, 20, NEAR, NEAR + 1, 1000};
    real link_rate;
    real output_rate;
    new_stream();
    send_literal_bytes(1024);
    foreach (distances[i])
      for (int parity = 0; parity < 2; parity++) begin
        pad_to(9);
        wait_idle(4);
        clear_tag(48);
        clear_tag(49);
        at_parity(parity);
        for (int k = 0; k < 24; k++) begin
          send(match_token(16, distances[i], 1'b0), 0, k >= 4 && k < 23 ? 49 : 48);
          fill_queue_limit(16);
        end
        send(literal_token(random64(), 8, 1'b0), 0, 48);
        wait_idle(2);
        check_parity(48, parity, "16-byte matches from lane 9");
        if (tag_tokens[49] != 19 || tag_last_load[49] <= tag_first_load[49]) begin
          fail($sformatf("16-byte matches from lane 9 at distance %0d: measured tokens missing", distances[i]));
          continue;
        end
        link_rate = 16.0 * real'(tag_tokens[49] - 1) / real'(tag_last_edge[49] - tag_first_edge[49]);
        output_rate = 16.0 * real'(tag_tokens[49] - 1) / real'(tag_last_load[49] - tag_first_load[49]);
        $display("16-byte matches from lane 9 at distance %0d, parity %0d: token link %0.3f, output %0.3f bytes per cycle",
                 distances[i], parity, link_rate, output_rate);
        if (link_rate < 8.0 || output_rate < 8.0)
          fail($sformatf("16-byte matches from lane 9 at distance %0d take more than one beat each", distances[i]));
      end
    new_stream();
    wait_idle();
  endtask

  // case 18: a stream ends on a beat that runs into the next word
  task automatic case_wrapping_beat_at_stream_end();
    int distances[] = '{8, 20, NEAR, NEAR + 1, 1000};
    int lanes[] = '{1, 9, 15};
    int round;
    round = 0;
    foreach (distances[i])
      foreach (lanes[j])
        for (int longer = 0; longer < 2; longer++) begin
          new_stream();
          send_literal_bytes(distances[i] + 16);
          pad_to(lanes[j]);
          wait_idle(2);
          clear_tag(43);
          at_parity(round % 2);
          if (round % 3 == 2) begin
            bp_offset = 4 + round % 5;
            bp_length = 1 + round % 4;
            bp_armed = 1'b1;
          end
          // One beat from the lane, or a second one that ends one byte into the next word
          send(match_token(longer ? 33 - lanes[j] : 16, distances[i], 1'b1), 0, 43);
          send(literal_token(random64(), 3, 1'b1), 0, 43);
          wait_idle(2);
          check_parity(43, round % 2, "beat into the next word at a stream end");
          round++;
        end
  endtask

  // case 19: a word with a double error read by a beat that runs into the next word
  task automatic case_poisoned_word_in_wrapping_beat();
    int lanes[] = '{9, 9, 9, 14, 13, 15, 1, 12};
    int places[] = '{0, 2, 4, 0, 1, 4, 3, 4};  // among the words of the first beat
    int shifts[] = '{0, 1, 3, 0, 2, 1, 0, 2};  // first source byte in its word
    foreach (lanes[i]) begin
      longint word;
      longint source;
      longint match_at;
      longint seen;
      longint first_poison;
      int poisoned;
      new_stream();
      send_literal_bytes(32);
      wait_idle();
      arm_injection(i % 8, 32'h3 << (3 * i), 7'h0);
      send_literal_bytes(64);
      wait_idle();
      if (sb.inj_words.size() == 0) begin
        fail("scoreboard saw no injected word");
        return;
      end
      word = sb.inj_words[sb.inj_words.size() - 1];
      send_literal_bytes(NEAR + 24);
      pad_to(lanes[i]);
      wait_idle();
      clear_status(4'hF);
      source = 4 * (word - places[i]) + shifts[i];
      match_at = q_offset;
      seen = poison_bytes_seen;
      at_parity(i % 2);
      send(match_token(20, int'(match_at - source), 1'b0));
      send(literal_token(random64(), 8, 1'b0));
      wait_idle();
      poisoned = places[i] == 0 ? 4 - shifts[i] : 4;
      first_poison = match_at + (places[i] == 0 ? 0 : 4 * word - source);
      if (poison_bytes_seen - seen != poisoned || !sb.fp_valid || sb.fp_offset != first_poison)
        fail($sformatf("double error in word %0d read from lane %0d: %0d poisoned bytes seen, first at %0d, expected %0d from %0d",
                       word, lanes[i], poison_bytes_seen - seen, sb.fp_offset, poisoned, first_poison));
      check_status($sformatf("double error in the source of a beat from lane %0d, word %0d of the beat", lanes[i],
                             places[i]));
    end
    clear_status(4'hF);
  endtask

  // MODEL CASES 20 TO 30
  // Each starts from an idle block at lane 0 and records the edge of every
  // take, so that the wait of each token on tok_ready can be checked.
  task automatic begin_model_case(input int tag, input int parity);
    clear_tag(tag);
    takes.delete();
    record_takes = 1'b1;
    at_parity(parity);
  endtask

  // Longest wait on tok_ready of a literal and of a match, from take first on
  function automatic void take_waits(input int first, output int literal_wait, output int match_wait);
    literal_wait = 0;
    match_wait = 0;
    for (int i = first < 1 ? 1 : first; i < takes.size(); i++) begin
      int waited;
      waited = int'(takes[i].at_edge - takes[i - 1].at_edge - 1);
      if (takes[i].token[100])
        match_wait = waited > match_wait ? waited : match_wait;
      else
        literal_wait = waited > literal_wait ? waited : literal_wait;
    end
  endfunction

  function automatic void end_model_case(input int tag, input int parity, input string what);
    record_takes = 1'b0;
    check_parity(tag, parity, what);
    if (tag_first_load[tag] < 0)
      fail($sformatf("%s: no byte reached the output register", what));
    else if (tag_first_load[tag] - tag_first_edge[tag] > LATENCY_LITERAL)
      fail($sformatf("%s: first literal taken at edge %0d loaded at edge %0d, latency above %0d", what,
                     tag_first_edge[tag], tag_first_load[tag], LATENCY_LITERAL));
  endfunction

  // case 20: a near copy of a word that completes, is copied and is written just after the read
  task automatic case_copy_of_fresh_word();
    int distances[$];
    int worst_literal;
    int worst_match;
    worst_literal = 0;
    worst_match = 0;
    for (int distance = 40; distance <= 48; distance++)
      distances.push_back(distance);
    distances.push_back(NEAR + 1);
    foreach (distances[i])
      for (int parity = 0; parity < 2; parity++) begin
        string what;
        int literal_wait;
        int match_wait;
        what = $sformatf("model case 20 at distance %0d, parity %0d", distances[i], parity);
        new_stream();

        // A copy beyond the case's own bytes needs history in whole words, so the case still starts at lane 0
        if (distances[i] > 48)
          send_literal_bytes((distances[i] - 40 + 15) / 16 * 16);

        wait_idle(4);
        begin_model_case(32, parity);
        send(literal_token(random64(), 8, 1'b0), 0, 32);
        send(literal_token(random64(), 8, 1'b0), 0, 32);
        send(literal_token(random64(), 8, 1'b0), 0, 32);
        send(match_token(16, 24, 1'b0), 0, 32);
        send(literal_token(random64(), 8, 1'b0), 0, 32);
        send(match_token(16, distances[i], 1'b0), 0, 32);
        wait_idle(2);
        end_model_case(32, parity, what);
        take_waits(1, literal_wait, match_wait);
        if (literal_wait > 0 || match_wait > 1)
          fail($sformatf("%s: a literal waited %0d edges and a match %0d with out_tready high", what, literal_wait,
                         match_wait));
        worst_literal = literal_wait > worst_literal ? literal_wait : worst_literal;
        worst_match = match_wait > worst_match ? match_wait : worst_match;
      end
    $display("model case 20: %0d runs, distances 40 to 48 and %0d, longest wait of a literal %0d, of a match %0d",
             2 * distances.size(), NEAR + 1, worst_literal, worst_match);
  endtask

  // cases 21 and 22: a fifth stream whose word 0 waits behind four one-word streams
  task automatic one_word_streams_then(input int case_number, input int variant, input int parity,
                                       output int worst_wait);
    string what;
    int literal_wait;
    int match_wait;
    what = $sformatf("model case %0d, variant %0d, parity %0d", case_number, variant, parity);
    new_stream();
    wait_idle(4);
    begin_model_case(33, parity);
    for (int i = 0; i < 4; i++)
      send(literal_token(random64(), 8, 1'b1), 0, 33);
    if (case_number == 21) begin
      for (int i = 0; i < 8; i++)
        send(literal_token(random64(), 8, 1'b0), 0, 33);
      if (variant == 1)
        send(literal_token(random64(), 1, 1'b0), 0, 33);
      send(match_token(8, variant == 1 ? 65 : 64, 1'b0), 0, 33);
    end else begin
      for (int i = 0; i < 6; i++)
        send(literal_token(random64(), 8, 1'b0), 0, 33);
      send(match_token(16, 8, 1'b0), 0, 33);
      send(literal_token(random64(), 8, 1'b0), 0, 33);
    end
    wait_idle(2);
    end_model_case(33, parity, what);

    // A token of the fifth stream may wait one cycle at a time
    take_waits(5, literal_wait, match_wait);
    worst_wait = literal_wait > match_wait ? literal_wait : match_wait;
    if (worst_wait > 1)
      fail($sformatf("%s: tok_ready low for %0d cycles inside the fifth stream (literal %0d, match %0d)", what,
                     worst_wait, literal_wait, match_wait));

    // Read the words that waited for their writes back from SRAM
    send_literal_bytes(int'(NEAR + 16 - q_offset));
    send(match_token(64, int'(q_offset), 1'b1));
    wait_idle(2);
  endtask

  task automatic case_fifth_stream_copy();
    int worst;
    string source;
    worst = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int parity = 0; parity < 2; parity++) begin
        int waited;
        one_word_streams_then(21, variant, parity, waited);
        worst = waited > worst ? waited : worst;
      end
    source = 65 > NEAR ? "the second from SRAM" : "both from the near buffer";
    $display("model case 21: 4 runs, matches at distances 64 and 65 (%s), longest wait in the fifth stream %0d", source,
             worst);
  endtask

  task automatic case_fifth_stream_wait();
    int waits[2];
    for (int parity = 0; parity < 2; parity++)
      one_word_streams_then(22, 0, parity, waits[parity]);
    $display("model case 22: 2 runs, longest wait in the fifth stream %0d and %0d on the two parities", waits[0],
             waits[1]);
  endtask

  // case 23: a literal after a near match beat must not wait
  task automatic case_literal_at_full_rate();
    for (int parity = 0; parity < 2; parity++) begin
      string what;
      int literal_wait;
      int match_wait;
      what = $sformatf("model case 23, parity %0d", parity);
      new_stream();
      wait_idle(4);
      begin_model_case(34, parity);
      send(literal_token(random64(), 8, 1'b0), 0, 34);
      send(literal_token(random64(), 8, 1'b0), 0, 34);
      send(match_token(16, 8, 1'b0), 0, 34);
      send(literal_token(random64(), 8, 1'b0), 0, 34);
      wait_idle(2);
      end_model_case(34, parity, what);
      take_waits(1, literal_wait, match_wait);
      if (literal_wait > 0 || match_wait > 1)
        fail($sformatf("%s: a literal waited %0d edges and the match %0d with out_tready high", what, literal_wait,
                       match_wait));
      if (parity == 1)
        $display("model case 23: 2 runs, the last literal taken %0d edge after the match",
                 takes.size() == 4 ? takes[3].at_edge - takes[2].at_edge : -1);
    end
  endtask

  // case 24: a second end without bytes while the first is still on its way to the staging register
  task automatic case_end_behind_end();
    int runs;
    runs = 0;
    for (int parity = 0; parity < 2; parity++)
      for (int gap = 0; gap < 3; gap++)
        for (int hole = 7; hole <= 11; hole++) begin
          string what;
          longint lasts_before;
          what = $sformatf("model case 24, parity %0d, second end offered %0d cycles after the first, out_tready high at edge %0d",
                           parity, gap + 1, hole);
          new_stream();
          wait_idle(4);
          begin_model_case(35, parity);
          lasts_before = lasts_seen;
          bp_offset = 1;
          bp_length = 24;
          bp_hole = hole;
          bp_armed = 1'b1;
          send(literal_token(random64(), 8, 1'b0), 0, 35);
          send(match_token(8, 8, 1'b0), 0, 35);
          send(literal_token(random64(), 8, 1'b0), 0, 35);
          send(match_token(24, 16, 1'b0), 0, 35);
          send(end_token(), 0, 35);
          send(end_token(), gap, 35);
          wait_idle(4);
          bp_hole = -1;
          record_takes = 1'b0;
          check_parity(35, parity, what);
          if (takes.size() != 6)
            fail($sformatf("%s: %0d tokens taken", what, takes.size()));
          else if (lasts_seen - lasts_before != 2 || last_load_edge <= takes[5].at_edge)
            fail($sformatf("%s: %0d beats with tlast, the last loaded at edge %0d, second end taken at edge %0d",
                           what, lasts_seen - lasts_before, last_load_edge, takes[5].at_edge));
          runs++;
        end
    $display("model case 24: %0d runs, one tlast per stream", runs);
  endtask

  // Literal history in whole words that lets a match at this offset reach this distance
  function automatic int history_for(input int offset, input int distance);
    return distance > offset ? (distance - offset + 15) / 16 * 16 : 0;
  endfunction

  // One run of a model case: the tokens back to back from an idle block at
  // lane 0 after the history, with out_tready low from edge stall_from for
  // stall_length edges (none when stall_length is 0), or with stall_from
  // below 0 low from the first take until tok_ready falls.
  task automatic model_case_run(input string what, input int tag, input int parity, input int history,
                                input logic [103:0] tokens[$], input int gaps[$], input int stall_from,
                                input int stall_length);
    new_stream();
    send_literal_bytes(history);
    wait_idle(4);
    begin_model_case(tag, parity);
    if (stall_from < 0) begin
      full_edge = -1;
      hold_limit = cycle + 80;
      hold_until_full = 1'b1;
    end else if (stall_length > 0) begin
      bp_offset = stall_from;
      bp_length = stall_length;
      bp_armed = 1'b1;
    end
    foreach (tokens[i])
      send(tokens[i], gaps[i], tag);
    wait_idle(4);
    hold_until_full = 1'b0;
    end_model_case(tag, parity, what);
    if (takes.size() != tokens.size())
      fail($sformatf("%s: %0d of %0d tokens taken", what, takes.size(), tokens.size()));
  endtask

  // The last distance of a run: the case's own, or NEAR_BYTES + 1 to + 16 from SRAM
  function automatic int last_distance(input int own, input int variant);
    return variant == 0 ? own : NEAR + variant;
  endfunction

  // case 25: a crossing match at lane 8 after a two-beat match, out_tready low from edge 3
  task automatic case_crossing_after_two_beats();
    int lengths[] = '{6, 12, 40};
    int runs;
    runs = 0;
    for (int variant = 0; variant <= 16; variant++)
      for (int parity = 0; parity < 2; parity++)
        foreach (lengths[i]) begin
          logic [103:0] tokens[$];
          int gaps[$];
          int distance;
          distance = last_distance(48, variant);
          tokens = '{literal_token(random64(), 8, 1'b0), literal_token(random64(), 8, 1'b0), match_token(32, 16, 1'b0),
                     literal_token(random64(), 8, 1'b0), match_token(16, distance, 1'b0)};
          gaps = '{0, 0, 0, 0, 0};
          model_case_run($sformatf("model case 25 at distance %0d, parity %0d, out_tready low for %0d edges", distance,
                                   parity, lengths[i]), 36, parity, history_for(56, distance), tokens, gaps, 3,
                         lengths[i]);
          runs++;
        end
    $display("model case 25: %0d runs, last match at distances 48 and %0d to %0d", runs, NEAR + 1, NEAR + 16);
  endtask

  // case 26: matches at lane 8, three literals and a match at offset 64, out_tready low from the start
  task automatic case_match_after_lane_8_beats();
    int lengths[] = '{12, 40};
    int runs;
    runs = 0;
    for (int variant = 0; variant <= 16; variant++)
      for (int parity = 0; parity < 2; parity++)
        foreach (lengths[i]) begin
          logic [103:0] tokens[$];
          int gaps[$];
          int distance;
          distance = last_distance(56, variant);
          tokens = '{literal_token(random64(), 8, 1'b0), match_token(16, 8, 1'b0), match_token(16, 24, 1'b0),
                     literal_token(random64(), 8, 1'b0), literal_token(random64(), 8, 1'b0),
                     literal_token(random64(), 8, 1'b0), match_token(16, distance, 1'b0)};
          gaps = '{0, 0, 0, 0, 0, 0, 0};
          model_case_run($sformatf("model case 26 at distance %0d, parity %0d, out_tready low for %0d edges", distance,
                                   parity, lengths[i]), 37, parity, history_for(64, distance), tokens, gaps, 0,
                         lengths[i]);
          runs++;
        end
    $display("model case 26: %0d runs, last match at distances 56 and %0d to %0d", runs, NEAR + 1, NEAR + 16);
  endtask

  // case 27: a crossing match in a fifth stream behind four one-word streams
  task automatic case_crossing_in_fifth_stream();
    int worst;
    worst = 0;
    for (int variant = 0; variant <= 16; variant++)
      for (int parity = 0; parity < 2; parity++) begin
        string what;
        int distance;
        int literal_wait;
        int match_wait;
        distance = last_distance(64, variant);
        what = $sformatf("model case 27 at distance %0d, parity %0d", distance, parity);
        new_stream();
        wait_idle(4);
        begin_model_case(38, parity);
        for (int i = 0; i < 4; i++)
          send(literal_token(random64(), 8, 1'b1), 0, 38);
        send(literal_token(random64(), 8, 1'b0), 0, 38);
        send(literal_token(random64(), 8, 1'b0), 0, 38);
        send(match_token(16, 8, 1'b0), 0, 38);
        send(literal_token(random64(), 8, 1'b0), 0, 38);
        send(match_token(16, 8, 1'b0), 0, 38);
        send(literal_token(random64(), 8, 1'b0), 0, 38);

        // The fifth stream keeps its first 64 bytes, and the history for a copy from SRAM goes after them
        send_literal_bytes(history_for(64, distance), 1'b0, 38);
        send(match_token(8, distance, 1'b0), 0, 38);
        wait_idle(2);
        end_model_case(38, parity, what);

        // A token of the fifth stream may wait one cycle at a time
        take_waits(5, literal_wait, match_wait);
        worst = literal_wait > worst ? literal_wait : worst;
        worst = match_wait > worst ? match_wait : worst;
        if (literal_wait > 1 || match_wait > 1)
          fail($sformatf("%s: tok_ready low for up to %0d cycles before a literal and %0d before a match", what,
                         literal_wait, match_wait));
      end
    $display("model case 27: 34 runs, last match at distances 64 and %0d to %0d, longest wait in the fifth stream %0d",
             NEAR + 1, NEAR + 16, worst);
  endtask

  // case 28: a crossing match at offset 72 that runs into the fourth word after word 1
  task automatic case_crossing_into_fourth_word();
    int lengths[] = '{12, 40};
    int runs;
    runs = 0;
    for (int variant = 0; variant <= 16; variant++)
      for (int parity = 0; parity < 2; parity++)
        foreach (lengths[i]) begin
          logic [103:0] tokens[$];
          int gaps[$];
          int distance;
          distance = last_distance(64, variant);
          tokens = '{literal_token(random64(), 8, 1'b0), match_token(8, 8, 1'b0), literal_token(random64(), 8, 1'b0),
                     match_token(16, 24, 1'b0), literal_token(random64(), 8, 1'b0), match_token(16, 8, 1'b0),
                     literal_token(random64(), 8, 1'b0), match_token(16, distance, 1'b0)};
          gaps = '{0, 0, 0, 0, 0, 0, 0, 0};
          model_case_run($sformatf("model case 28 at distance %0d, parity %0d, out_tready low for %0d edges", distance,
                                   parity, lengths[i]), 39, parity, history_for(72, distance), tokens, gaps, 0,
                         lengths[i]);
          runs++;
        end
    $display("model case 28: %0d runs, last match at distances 64 and %0d to %0d", runs, NEAR + 1, NEAR + 16);
  endtask

  // case 28 at lane 15: the last beat reads word 0 from up to 78 bytes back
  task automatic case_lane_15_depth();
    int worst_literal;
    int worst_match;
    worst_literal = 0;
    worst_match = 0;
    for (int variant = 0; variant <= 16; variant++)
      for (int parity = 0; parity < 2; parity++) begin
        logic [103:0] tokens[$];
        int gaps[$];
        int distance;
        int literal_wait;
        int match_wait;
        string what;
        distance = last_distance(78, variant);
        what = $sformatf("model case 28 from lane 15 at distance %0d, parity %0d", distance, parity);
        tokens = '{literal_token(random64(), 8, 1'b0), literal_token(random64(), 7, 1'b0), match_token(16, 8, 1'b0),
                   literal_token(random64(), 8, 1'b0), match_token(16, 24, 1'b0), literal_token(random64(), 8, 1'b0),
                   match_token(16, distance, 1'b0)};
        gaps = '{0, 0, 0, 0, 0, 0, 0};
        model_case_run(what, 40, parity, history_for(63, distance), tokens, gaps, 0, 0);
        take_waits(1, literal_wait, match_wait);
        if (literal_wait > 0 || match_wait > 1)
          fail($sformatf("%s: a literal waited %0d edges and a match %0d with out_tready high", what, literal_wait,
                         match_wait));
        worst_literal = literal_wait > worst_literal ? literal_wait : worst_literal;
        worst_match = match_wait > worst_match ? match_wait : worst_match;
      end
    $display("model case 28 from lane 15: 34 runs, last match at distances 78 and %0d to %0d, longest wait of a literal %0d, of a match %0d",
             NEAR + 1, NEAR + 16, worst_literal, worst_match);
  endtask

  // case 30: a crossing match that needs a fourth word behind a stalled output
  task automatic case_crossing_beat_room();
    int runs;
    int fell;
    runs = 0;
    fell = 0;
    for (int lane = 8; lane <= 15; lane++)
      for (int variant = 0; variant <= 16; variant++)
        for (int parity = 0; parity < 2; parity++) begin
          logic [103:0] tokens[$];
          int gaps[$];
          int distance;
          int offset;
          string what;
          distance = last_distance(8, variant);
          offset = 64 + lane;
          what = $sformatf("model case 30 from lane %0d at distance %0d, parity %0d", lane, distance, parity);
          tokens = '{literal_token(random64(), 8, 1'b0), literal_token(random64(), 8, 1'b0),
                     literal_token(random64(), 8, 1'b0), literal_token(random64(), 8, 1'b0),
                     match_token(16 + lane, 24, 1'b0), literal_token(random64(), 8, 1'b0),
                     literal_token(random64(), 8, 1'b0), match_token(16, distance, 1'b0)};
          gaps = '{0, 0, 0, 1, 0, 0, 0, 0};
          model_case_run(what, 41, parity, history_for(offset, distance), tokens, gaps, -1, 0);
          if (full_edge < 0 || takes.size() != tokens.size() || full_edge >= takes[takes.size() - 1].at_edge)
            fail($sformatf("%s: tok_ready did not fall before the last match was taken (edge %0d)", what, full_edge));
          else
            fell++;
          runs++;
        end
    $display("model case 30: %0d runs, last match from lanes 8 to 15 at distances 8 and %0d to %0d, tok_ready fell before the last match was taken in %0d",
             runs, NEAR + 1, NEAR + 16, fell);
  endtask

  // Crossing literals right after crossing match beats, and the reverse
  task automatic case_crossing_literals_and_beats();
    int distances[] = '{8, 20, NEAR, NEAR + 1, 1000};
    int runs;
    int worst;
    runs = 0;
    worst = 0;
    new_stream();
    send_literal_bytes(1024);
    for (int lane = 9; lane <= 15; lane++)
      foreach (distances[i])
        for (int round = 0; round < 4; round++) begin
          int literal_wait;
          int match_wait;
          pad_to(lane);
          wait_idle(2);
          begin_model_case(42, round % 2);
          if (round >= 2) begin
            bp_offset = 3 + lane % 4;
            bp_length = 2 + 3 * i;
            bp_armed = 1'b1;
          end

          // Literal at the lane, match from lane - 8, literal there, match from the lane
          for (int k = 0; k < 3; k++) begin
            send(literal_token(random64(), 8, 1'b0), 0, 42);
            send(match_token(16, distances[i], 1'b0), 0, 42);
            send(literal_token(random64(), 8, 1'b0), 0, 42);
            send(match_token(16, distances[(i + k) % $size(distances)], 1'b0), 0, 42);
          end
          send(literal_token(random64(), 8, 1'b0), 0, 42);
          wait_idle(2);
          end_model_case(42, round % 2, $sformatf("crossing literals and beats from lane %0d at distance %0d", lane,
                                                  distances[i]));
          if (round < 2) begin
            take_waits(1, literal_wait, match_wait);
            worst = literal_wait > worst ? literal_wait : worst;
          end
          runs++;
        end
    new_stream();
    wait_idle();
    $display("crossing literals and match beats: %0d runs, lanes 9 to 15, longest wait of a literal with out_tready high %0d",
             runs, worst);
  endtask

  // A last token without bytes that lands on the edge that sends its stream's full word 1. The
  // one-word streams before it hold group 0's bank write register, so that word 0 can still be in
  // the staging register then, and word 1 with it. Word 1 has left, so the end needs an empty beat.
  task automatic case_end_after_sent_word();
    for (int parity = 0; parity < 2; parity++)
      for (int streams = 1; streams <= 3; streams++)
        for (int gap = 0; gap < 2; gap++) begin
          string what;
          longint lasts_before;
          what = $sformatf("end without bytes after %0d one-word streams and a full word 1, gap %0d, parity %0d", streams,
                           gap, parity);
          new_stream();
          wait_idle(4);
          clear_tag(30);
          at_parity(parity);
          lasts_before = lasts_seen;
          for (int i = 0; i < streams; i++)
            send(literal_token(random64(), 8, 1'b1), 0, 30);
          send(literal_token(random64(), 8, 1'b0), 0, 30);
          send(literal_token(random64(), 8, 1'b0), 0, 30);
          send(match_token(16, 16, 1'b0), 0, 30);
          send(end_token(), gap, 30);
          wait_idle(4);
          check_parity(30, parity, what);
          if (lasts_seen - lasts_before != streams + 1)
            fail($sformatf("%s: %0d beats with tlast", what, lasts_seen - lasts_before));
        end
  endtask

  // A literal that lands on the edge that sends the partial beat before it in its word waits its own
  // two edges. Four words in a row put the word in every staging slot.
  task automatic case_literal_behind_partial_beat();
    int lanes[] = '{0, 3, 7};
    foreach (lanes[i])
      for (int parity = 0; parity < 2; parity++)
        for (int word = 0; word < 4; word++) begin
          pad_to(0);
          pad_to(lanes[i]);
          wait_idle(4);
          clear_tag(30);
          clear_tag(31);
          at_parity(parity);
          send(literal_token(random64(), 2, 1'b0), 0, 30);
          send(literal_token(random64(), 3, 1'b0), 1, 31);
          wait_idle(4);
          check_parity(30, parity, "literal behind a partial beat");
          if (tag_first_edge[31] != tag_first_edge[30] + 2)
            fail($sformatf("literals 2 and 3 from lane %0d: the second taken %0d edges after the first, not 2",
                           lanes[i], tag_first_edge[31] - tag_first_edge[30]));
          else if (tag_worst_latency[30] != LANDING_EDGES + 2 || tag_worst_latency[31] != LANDING_EDGES + 2)
            fail($sformatf("literals 2 and 3 from lane %0d, taken two edges apart: latency %0d and %0d, expected %0d",
                           lanes[i], tag_worst_latency[30], tag_worst_latency[31], LANDING_EDGES + 2));
        end
    new_stream();
    wait_idle();
  endtask

  // MIXED TRAFFIC
  // Tokens from the ninth to the last but one are measured, so the window
  // leaves out the pipeline fill and starts and ends on the same lane. The
  // rate is taken both at the token link and at the output register, and
  // the lower one is kept, because the staging register can hide a short
  // shortfall at either end.
  task automatic mixed_case(input int distance, input int start, input int parity, output real rate);
    real link_rate;
    real output_rate;
    pad_to(start);
    wait_idle(4);
    clear_tag(60);
    clear_tag(61);
    at_parity(parity);
    for (int i = 0; i < 2 * MIXED_PAIRS; i++) begin
      int tag;
      tag = i >= MIXED_SKIP && i < 2 * MIXED_PAIRS - 1 ? 61 : 60;
      if (i % 2 == 0)
        send(literal_token(random64(), 8, 1'b0), 0, tag);
      else
        send(match_token(8, distance, 1'b0), 0, tag);
      fill_queue_limit(16);
    end
    wait_idle(2);
    check_parity(60, parity, "mixed traffic");
    rate = 0.0;
    if (tag_tokens[61] != 2 * MIXED_PAIRS - MIXED_SKIP - 1 || tag_first_load[61] < 0
        || tag_last_load[61] <= tag_first_load[61]) begin
      fail($sformatf("mixed traffic at distance %0d from lane %0d: measured tokens missing", distance, start));
      return;
    end
    link_rate = 8.0 * real'(tag_tokens[61] - 1) / real'(tag_last_edge[61] - tag_first_edge[61]);
    output_rate = 8.0 * real'(tag_tokens[61] - 1) / real'(tag_last_load[61] - tag_first_load[61]);
    rate = link_rate < output_rate ? link_rate : output_rate;
    $display("mixed traffic at distance %0d from lane %0d, parity %0d: %0.3f bytes per cycle (token link %0.3f, output %0.3f)",
             distance, start, parity, rate, link_rate, output_rate);
  endtask

  // TESTS
  task automatic test_literals();
    initial_reset();
    for (int count = 1; count <= 8; count++) begin
      for (int start = 0; start < 16; start++) begin
        send_literal_bytes(start);
        send(literal_token(random64(), count, 1'b0));
        if (start % 5 == 0)
          send(literal_token(random64(), 0, 1'b0));
        if (start % 3 == 0)
          send(end_token());
        else
          send(literal_token(random64(), count % 8 + 1, 1'b1));
        fill_queue_limit(8);
      end
    end
    wait_idle();
    check_status("literals back to back");
    send(end_token());
    send(end_token());
    send(literal_token(random64(), 3, 1'b1));
    send(end_token());
    wait_idle();
    for (int start = 0; start < 16; start++) begin
      for (int count = 1; count <= 8; count++) begin
        send(literal_token(random64(), count, 1'b0), random_range(0, 6));
        if (count == 4)
          pad_to(start);
      end
      send(end_token(), random_range(0, 6));
    end
    send_literal_bytes(16 * 40, 1'b1);
    wait_idle();
    for (int start = 0; start < 16; start++) begin
      send_literal_bytes(start);
      for (int count = 1; count <= 8; count++)
        send(literal_token(random64(), count, count == 8 && start % 2 == 1), 9);
      if (start % 2 == 0)
        send(end_token(), 9);
    end
    send(literal_token(random64(), 0, 1'b0));
    send(end_token());
    wait_idle();
    case_lone_literal();
    case_stream_boundary();
    case_one_word_streams();
    case_fifth_stream_copy();
    case_fifth_stream_wait();
    case_crossing_in_fifth_stream();
    check_status("literals");
  endtask

  function automatic void copy_round(input int distance, input int length);
    if (q_offset < distance)
      send_literal_bytes(int'(distance - q_offset) + random_range(0, 20));
    send(match_token(length, distance, 1'b0));
    if (chance(50))
      send(literal_token(random64(), random_range(1, 8), 1'b0));
  endfunction

  task automatic test_copies();
    int distances[] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 15, 16, 17, 24, 31, 32, 33, 47, 48, 63, 64, 65, 100,
                        NEAR - 16, NEAR - 1, NEAR, NEAR + 1, NEAR + 2, NEAR + 3, NEAR + 4, NEAR + 15, NEAR + 16,
                        NEAR + 17, 200, 255, 256, 257, 300, 511, 1000};
    int lengths[] = '{1, 2, 3, 4, 7, 15, 16, 17, 31, 33, 64, 100};
    initial_reset();
    send_literal_bytes(1024);
    foreach (distances[i]) begin
      foreach (lengths[j])
        copy_round(distances[i], lengths[(j + i) % $size(lengths)]);
      fill_queue_limit(16);
    end
    send(match_token(2000, 3, 1'b1));
    wait_idle();
    check_status("copies in one stream");

    // R2: the second stream must read its own bytes, not the first stream's
    send_literal_bytes(NEAR + 40);
    send(match_token(40, NEAR + 16, 1'b0));
    send(match_token(20, NEAR + 1, 1'b0));
    send(match_token(1, NEAR + 16, 1'b0));
    send(match_token(33, NEAR + 16, 1'b1));
    send_literal_bytes(NEAR + 17);
    send(match_token(24, NEAR + 16, 1'b1));
    wait_idle();

    // 64 KB wrap: a 70 KB stream with copies at 65536
    for (int i = 0; i < (65536 + 1024) / 8; i++) begin
      send(literal_token(random64(), 8, 1'b0));
      fill_queue_limit(16);
    end
    send(match_token(4096, 65536, 1'b0));
    send(match_token(100, 65536, 1'b0));
    send(literal_token(random64(), 3, 1'b0));
    send(match_token(37, 65535, 1'b0));
    send(match_token(500, 65000, 1'b0));
    send(literal_token(random64(), 5, 1'b0));
    send(match_token(16, 65536, 1'b0));
    send(match_token(1, 65536, 1'b0));
    send(match_token(200, 65533, 1'b1));
    wait_idle();
    case_literal_after_near_beat();
    case_copy_behind_writes();
    case_nearest_sram_copies();
    case_literal_between_beats();
    case_near_edge_after_literals();
    case_empty_ends_in_mixed();
    case_wrapping_beats();
    case_wrapping_beat_at_stream_end();
    case_copy_of_fresh_word();
    case_literal_at_full_rate();
    case_lane_15_depth();
    case_crossing_literals_and_beats();
    case_end_after_sent_word();
    case_literal_behind_partial_beat();
    check_status("copies");
  endtask

  task automatic inject_and_read(input int bank, input logic [31:0] data_mask, input logic [6:0] check_mask,
                                 input string what);
    longint word;
    pad_to(0);
    send_literal_bytes(32);
    wait_idle();
    arm_injection(bank, data_mask, check_mask);
    send_literal_bytes(64);
    wait_idle();
    expect_csr(ADDR_INJ_CTRL, 32'(bank), 32'h1FF, {what, ": INJ_CTRL after the hit"});
    if (sb.inj_words.size() == 0) begin
      fail("scoreboard saw no injected word");
      return;
    end
    word = sb.inj_words[sb.inj_words.size() - 1];
    send_literal_bytes(NEAR + 8 + random_range(0, 15));
    send(match_token(4, int'(q_offset - 4 * word), 1'b0));
    send(match_token(12, int'(q_offset - 4 * word + 4), 1'b0));
    send(literal_token(random64(), random_range(1, 8), 1'b0));
    send(match_token(3, int'(q_offset - 4 * word - 1), 1'b0));
    wait_idle();
    check_status(what);
  endtask

  task automatic clear_meets_event(input int step, output int outcome);
    logic [31:0] status_value;
    logic [31:0] fp_value;
    longint first_offset;
    longint second_offset;
    clear_status(EV_POISON);
    send_literal_bytes(random_range(1, 20));
    first_offset = q_offset;
    send(literal_token(random64(), 9, 1'b0));
    send_literal_bytes(3);
    wait_idle();
    second_offset = q_offset;
    host_sync();
    irq_low_seen = 1'b0;
    fork
      begin
        repeat (8)
          host_sync();
        send(literal_token(random64(), 12, 1'b0));
      end
      begin
        repeat (step)
          host_sync();
        csr_write(ADDR_STATUS, 32'h1);
      end
    join
    repeat (24)
      host_sync();
    wait_idle();
    csr_read(ADDR_STATUS, status_value);
    csr_read(ADDR_FP_LO, fp_value);
    if (status_value[0] && fp_value == 32'(second_offset) && !irq_low_seen)
      outcome = 0;
    else if (status_value[0] && fp_value == 32'(second_offset))
      outcome = 1;
    else if (!status_value[0] && fp_value == 32'(first_offset) && irq_low_seen)
      outcome = 2;
    else begin
      outcome = 3;
      fail($sformatf("clear and POISON event: STATUS.POISON %0d, FP_OFFSET %0d (offsets %0d and %0d), irq low %0d",
                     status_value[0], fp_value, first_offset, second_offset, irq_low_seen));
    end
    sb.status[0] = status_value[0];
    sb.fp_valid = 1'b1;
    sb.fp_offset = fp_value;
  endtask

  // Every data and check bit alone, in a word of each bank. A bank's 39 words
  // are hit first, one per 32 bytes, and then copied back one at a time, so
  // that each count and STATUS read belongs to one bit.
  task automatic every_bit_in_every_bank();
    longint words[39];
    logic [31:0] data_mask;
    logic [6:0] check_mask;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status_value;
    int corrected;
    string what;
    corrected = 0;
    clear_status(4'hF);
    for (int bank = 0; bank < 8; bank++) begin
      pad_to(0);

      // one injected word per bit
      for (int bit_index = 0; bit_index < 39; bit_index++) begin
        data_mask = bit_index < 32 ? 32'h1 << bit_index : 32'h0;
        check_mask = bit_index < 32 ? 7'h0 : 7'h1 << (bit_index - 32);
        csr_write(ADDR_INJ_DATA, data_mask);
        csr_write(ADDR_INJ_CHECK, {25'd0, check_mask});
        csr_write(ADDR_INJ_CTRL, 32'h100 | 32'(bank));
        sb.arm(bank, data_mask, check_mask);
        send_literal_bytes(32);
        wait_sent();
        words[bit_index] = sb.inj_words[sb.inj_words.size() - 1];
        guard_wait_disarmed($sformatf("every bit: bank %0d bit %0d", bank, bit_index));
      end

      // each word copied back alone
      send_literal_bytes(NEAR + 8);
      csr_read(ADDR_CORR_COUNT, count_before);
      for (int bit_index = 0; bit_index < 39; bit_index++) begin
        if (bit_index < 32)
          what = $sformatf("every bit: bank %0d data bit %0d (word %0d)", bank, bit_index, words[bit_index]);
        else
          what = $sformatf("every bit: bank %0d check bit %0d (word %0d)", bank, bit_index - 32, words[bit_index]);
        send(match_token(4, int'(q_offset - 4 * words[bit_index]), 1'b0));
        wait_idle(2);
        csr_read(ADDR_CORR_COUNT, count_after);
        csr_read(ADDR_STATUS, status_value);
        if (count_after[15:0] !== count_before[15:0] + 16'd1)
          fail($sformatf("%s: CORR_COUNT went from %0d to %0d on its copy, expected one more", what,
                         count_before[15:0], count_after[15:0]));
        else if (status_value[3:0] !== EV_CORR)
          fail($sformatf("%s: STATUS[3:0] %b after its copy, expected 0100 (CORR alone)", what, status_value[3:0]));
        else
          corrected++;
        count_before = count_after;
        clear_status(4'hF);
      end
      check_status($sformatf("every bit in bank %0d", bank));
    end
    $display("check every bit in every bank: %0d injections, %0d corrected", 8 * 39, corrected);
  endtask

  // One double error for each syndrome of weight 2 or 4, in a word of each
  // bank. A column compare whose input bit is stuck at the column's own value
  // also matches that column with the bit flipped, which has weight 2 or 4,
  // so these 56 of the 245 pairs of a check bit with another bit find every
  // such fault. Each copy reads one injected word, so the bank's count grows
  // by one per injection.
  task automatic double_errors_in_every_bank();
    logic [31:0] data_masks[$];
    logic [6:0] check_masks[$];
    bit covered[128];
    longint words[$];
    logic [31:0] value;
    logic [31:0] corr_after;
    logic [31:0] uncorr_after;
    longint pair_edge;
    int corr_before;
    int uncorr_before;
    int hits_before;
    int polls;
    int uncorrectable;
    int injections;
    string what;

    // one pair per syndrome
    for (int syndrome = 0; syndrome < 128; syndrome++)
      covered[syndrome] = 1'b0;
    for (int low = 0; low < 7; low++)
      for (int high = low + 1; high < 7; high++) begin
        data_masks.push_back(32'h0);
        check_masks.push_back(7'(1 << low) | 7'(1 << high));
        covered[(1 << low) | (1 << high)] = 1'b1;
      end
    for (int i = 0; i < 32; i++)
      for (int k = 0; k < 7; k++)
        if (!sb.code.column[i][k] && !covered[sb.code.column[i] | 7'(1 << k)]) begin
          data_masks.push_back(32'h1 << i);
          check_masks.push_back(7'(1 << k));
          covered[sb.code.column[i] | 7'(1 << k)] = 1'b1;
        end
    injections = data_masks.size();
    uncorrectable = 0;
    clear_status(4'hF);
    for (int bank = 0; bank < 8; bank++) begin
      pad_to(0);
      hits_before = sb.inj_words.size();

      // One injected word per 32 bytes. The mask write and the read of ARM
      // are taken at one control edge, so the write took effect exactly when
      // ARM reads 0.
      for (int n = 0; n < injections; n++) begin
        what = $sformatf("double errors: bank %0d data %h check %b", bank, data_masks[n], check_masks[n]);
        polls = 0;
        do begin
          guard_pair(ADDR_INJ_CHECK, {25'd0, check_masks[n]}, ADDR_STATUS, value, pair_edge);
          polls++;
        end while (value[8] && polls < 40);
        if (value[8])
          fail({what, ": ARM never fell"});
        if (n == 0 || data_masks[n] != data_masks[n - 1])
          csr_write(ADDR_INJ_DATA, data_masks[n]);
        csr_write(ADDR_INJ_CTRL, 32'h100 | 32'(bank));
        sb.arm(bank, data_masks[n], check_masks[n]);
        send_literal_bytes(32);
      end
      wait_sent();
      guard_wait_disarmed($sformatf("double errors: bank %0d", bank));
      if (sb.inj_words.size() != hits_before + injections) begin
        fail($sformatf("double errors: bank %0d: scoreboard hit %0d words, expected %0d", bank,
                       sb.inj_words.size() - hits_before, injections));
        return;
      end

      // every word copied back once
      words = sb.inj_words[hits_before:$];
      send_literal_bytes(NEAR + 8);
      corr_before = sb.corr_count;
      uncorr_before = sb.uncorr_count;
      foreach (words[n])
        send(match_token(4, int'(q_offset - 4 * words[n]), 1'b0));
      wait_idle();
      csr_read(ADDR_UNCORR_COUNT, uncorr_after);
      csr_read(ADDR_CORR_COUNT, corr_after);
      if (corr_after[15:0] != 16'(corr_before))
        fail($sformatf("double errors: bank %0d: CORR_COUNT went from %0d to %0d on the copies, expected no change",
                       bank, corr_before, corr_after[15:0]));
      if (uncorr_after[15:0] != 16'(uncorr_before + injections))
        fail($sformatf("double errors: bank %0d: UNCORR_COUNT went from %0d to %0d on the copies, expected %0d more",
                       bank, uncorr_before, uncorr_after[15:0], injections));
      else
        uncorrectable += injections;
      check_status($sformatf("double errors in bank %0d", bank));
      clear_status(4'hF);
    end
    $display("check double errors in every bank: %0d injections, %0d uncorrectable", 8 * injections, uncorrectable);
  endtask

  // PROTO_COUNT through every bit to saturation, then UNCORR_COUNT and CORR_COUNT from copies
  task automatic counters_to_saturation();
    int errors;
    int marks[$];
    int copies;
    int uncorr_copies;
    int sites;
    int beyond;
    errors = sb.proto_count;
    for (int b = 1; b <= 16; b++) begin
      marks.push_back((1 << b) - 1);
      marks.push_back(1 << b);
    end
    marks.push_back((1 << 16) + 300);
    foreach (marks[i]) begin
      if (marks[i] <= errors)
        continue;
      while (errors < marks[i]) begin
        send(literal_token(random64(), 0, 1'b0));
        errors++;
        fill_queue_limit(16);
      end
      wait_idle(4);
      check_status($sformatf("%0d protocol errors", errors));
    end

    // A copy at distance 256 from lane 1 reads five poisoned words a beat
    // and writes them poisoned again, so one copy gives about 20000 reads.
    new_stream();
    send(literal_token(random64(), 1, 1'b0));
    for (int i = 0; i < 32; i++)
      send(literal_token(random64(), 9, 1'b0));
    copies = 0;
    while (sb.uncorr_count < 16'hFFFF || copies < 5) begin
      send(match_token(copies < 4 ? 65535 : 1000, 256, 1'b0));
      copies++;
      wait_idle(4);
      check_status($sformatf("%0d poisoned copies", copies));
    end
    if (sb.uncorr_count != 16'hFFFF)
      fail($sformatf("poisoned copies: model UNCORR_COUNT %0d, expected it saturated", sb.uncorr_count));
    uncorr_copies = copies;
    send(end_token());
    wait_idle();

    // A corrected word is not written back, so CORR_COUNT grows by reads of
    // injected words alone. Each 2-byte copy reads the last byte of one word
    // and the first of the next, both with a flipped bit, and a site serves
    // until its words leave the window.
    sites = 0;
    copies = 0;
    beyond = 0;
    while (beyond < 64) begin
      longint words[2];
      longint source;
      longint line_start;
      pad_to(0);
      line_start = q_offset;
      for (int w = 0; w < 2; w++) begin
        arm_injection(int'((line_start / 4 + 3 + w) % 8), 32'h1 << (8 + w), 7'h0);
        send_literal_bytes(16);
        wait_sent();
        guard_wait_disarmed($sformatf("counters: site %0d word %0d", sites, w));
        words[w] = sb.inj_words[sb.inj_words.size() - 1];
      end
      if (words[1] != words[0] + 1) begin
        fail($sformatf("counters: injected words %0d and %0d, expected neighbours", words[0], words[1]));
        break;
      end
      sites++;
      send_literal_bytes(NEAR + 16);
      source = 4 * words[0] + 3;
      while (q_offset - source <= 65536 && beyond < 64) begin
        send(match_token(2, int'(q_offset - source), 1'b0));
        copies++;
        if (sb.corr_count == 16'hFFFF)
          beyond++;
        fill_queue_limit(16);
        if (copies % 8192 == 0) begin
          wait_idle(4);
          check_status($sformatf("%0d copies of corrected words", copies));
        end
      end
      wait_idle(4);
      check_status($sformatf("%0d copies of corrected words at %0d sites", copies, sites));
    end
    send(end_token());
    wait_idle();
    $display("check counters: %0d protocol errors, UNCORR_COUNT saturated after %0d copies, CORR_COUNT after %0d at %0d sites",
             errors, uncorr_copies, copies, sites);
  endtask

  task automatic test_errors();
    int outcome;
    int together;
    int late;
    int early;
    initial_reset();
    csr_write(ADDR_IRQ_ENABLE, 32'hF);

    // protocol errors, each alone
    send_literal_bytes(40);
    send(literal_token(random64(), 9, 1'b0));
    send_literal_bytes(5);
    send(literal_token(random64(), 0, 1'b0));
    send(match_token(0, 7, 1'b0));
    send(match_token(5, int'(q_offset) + 1, 1'b0));
    send(match_token(3, 65536, 1'b0));
    send(literal_token(random64(), 15, 1'b0));
    send(match_token(20, 10, 1'b0));
    send_literal_bytes(NEAR + 40);
    send(match_token(30, int'(q_offset) - 30, 1'b1));
    wait_idle();
    check_status("protocol errors");
    send(match_token(4, 1, 1'b0));
    send(match_token(0, 1, 1'b1));
    wait_idle();
    check_status("protocol errors at offset 0");
    clear_status(4'hF);
    check_status("after clear");

    // single and double errors in every bank
    for (int bank = 0; bank < 8; bank++) begin
      inject_and_read(bank, bank % 2 ? 32'h0 : 32'h1 << random_range(0, 31), bank % 2 ? 7'h1 << random_range(0, 6) : 7'h0,
                      $sformatf("single error in bank %0d", bank));
      clear_status(4'hF);
    end
    for (int bank = 0; bank < 8; bank++) begin
      inject_and_read(bank, bank % 2 ? 32'h3 << random_range(0, 30) : 32'h1 << random_range(0, 31),
                      bank % 2 ? 7'h0 : 7'h1 << random_range(0, 6),
                      $sformatf("double error in bank %0d", bank));
      clear_status(4'hF);
    end

    // R1: poison carried through two later copies from SRAM
    begin
      longint word;
      longint first_copy;
      longint second_copy;
      pad_to(0);
      send_literal_bytes(32);
      wait_idle();
      arm_injection(5, 32'h0000_0180, 7'h0);
      send_literal_bytes(64);
      wait_idle();
      word = sb.inj_words[sb.inj_words.size() - 1];
      send_literal_bytes(NEAR + 20);
      first_copy = q_offset;
      send(match_token(16, int'(q_offset - 4 * word + 2), 1'b0));
      send_literal_bytes(NEAR + 30);
      second_copy = q_offset;
      send(match_token(16, int'(q_offset - first_copy), 1'b0));
      send_literal_bytes(NEAR + 30);
      send(match_token(24, int'(q_offset - second_copy + 4), 1'b0));
      send_literal_bytes(NEAR + 30);
      send(match_token(8, int'(q_offset - first_copy), 1'b1));
      wait_idle();
      check_status("poison copied twice through SRAM");
      if (poison_bytes_seen == 0)
        fail("no poisoned byte seen");
      clear_status(4'hF);
    end

    // arm twice: one word only
    arm_injection(2, 32'h0001_0000, 7'h0);
    csr_write(ADDR_INJ_CTRL, 32'h102);
    send_literal_bytes(256);
    wait_idle();
    send_literal_bytes(NEAR + 10);
    send(match_token(256 + NEAR + 10, int'(q_offset), 1'b0));
    send(literal_token(random64(), 4, 1'b1));
    wait_idle();
    check_status("arm written twice");
    clear_status(4'hF);

    // An arm taken while its bank is being written hits exactly one word. A
    // 512-byte stream is copied back once, word by word, so CORR_COUNT grows
    // by the number of words hit.
    if (q_offset != 0)
      send(end_token());
    csr_write(ADDR_INJ_DATA, 32'h0000_0020);
    csr_write(ADDR_INJ_CHECK, 32'h0);
    for (int round = 0; round < 16; round++) begin
      logic [31:0] count_before;
      logic [31:0] count_after;
      int bank;
      bank = round % 2 ? 6 : 1;
      wait_idle();
      csr_read(ADDR_CORR_COUNT, count_before);
      fork
        begin
          tick(round / 2);
          for (int i = 0; i < 64; i++)
            send(literal_token(random64(), 8, 1'b0));
        end
        begin
          tick(24);
          csr_write(ADDR_INJ_CTRL, 32'h100 | 32'(bank));
        end
      join
      wait_idle();
      expect_csr(ADDR_INJ_CTRL, 32'(bank), 32'h1FF, "INJ_CTRL after an arm taken during writes");
      send(match_token(512, 512, 1'b1));
      wait_idle();
      csr_read(ADDR_CORR_COUNT, count_after);
      if (count_after - count_before != 1)
        fail($sformatf("arm taken during writes to bank %0d (round %0d): %0d words hit", bank, round,
                       count_after - count_before));
      sb.count(sb.corr_count);
      sb.raise(EV_CORR, 0);
    end
    check_status("arm taken during writes");
    clear_status(4'hF);

    case_poisoned_beat_then_literal();
    case_poisoned_word_in_wrapping_beat();

    // first-poison offset across clears
    send_literal_bytes(100);
    send(literal_token(random64(), 10, 1'b0));
    send_literal_bytes(9);
    send(literal_token(random64(), 11, 1'b0));
    wait_idle();
    check_status("first poison");
    clear_status(EV_POISON);
    send_literal_bytes(7);
    send(match_token(9, 40, 1'b0));
    send(match_token(30, int'(q_offset) + 5, 1'b1));
    wait_idle();
    check_status("first poison after clear");

    // a clear and an event in the same control cycle
    csr_write(ADDR_IRQ_ENABLE, 32'h1);
    clear_status(4'hF);
    together = 0;
    late = 0;
    early = 0;
    for (int step = 0; step < 30; step++) begin
      clear_meets_event(step, outcome);
      if (outcome == 0)
        together++;
      else if (outcome == 1)
        late++;
      else if (outcome == 2)
        early++;
    end
    $display("clear against event: %0d together, %0d event after clear, %0d event before clear", together, late, early);
    if (together == 0)
      fail("no step of the sweep met a clear and a POISON event in one control cycle with the bit kept set");
    clear_status(4'hF);
    send(end_token());
    wait_idle();
    check_status("errors");

    // every data and check bit in every bank
    every_bit_in_every_bank();
    send(end_token());
    wait_idle();
    check_status("every bit in every bank");

    // a double error of each syndrome in every bank
    double_errors_in_every_bank();
    send(end_token());
    wait_idle();
    check_status("double errors in every bank");

    // counters at 0xFFFF hold
    counters_to_saturation();
  endtask

  task automatic test_backpressure();
    initial_reset();
    send_literal_bytes(700);
    wait_idle();
    for (int kind = 0; kind < 3; kind++)
      for (int length = 1; length <= 3; length++)
        for (int offset = 0; offset <= 11; offset++) begin
          bp_offset = offset;
          bp_length = length;
          bp_armed = 1'b1;
          case (kind)
            0: send(match_token(16 + offset, 300 + offset, 1'b0));
            1: send(match_token(20 + length, 40 + offset, 1'b0));
            default: send(literal_token(random64(), 1 + offset % 8, 1'b0));
          endcase
          send(literal_token(random64(), 3, 1'b0));
          wait_idle(4);
        end
    send(end_token());
    wait_idle();

    // Stream ends queued behind a stalled output
    for (int offset = 0; offset < 4; offset++) begin
      bp_offset = offset;
      bp_length = 30;
      bp_armed = 1'b1;
      send(literal_token(random64(), 5, 1'b1));
      send(literal_token(random64(), 6, 1'b1));
      send(end_token());
      send(end_token());
      send(end_token());
      send(literal_token(random64(), 3, 1'b1));
      send(end_token());
      send(end_token());
      wait_idle(4);
      send(literal_token(random64(), 4, 1'b0));
      wait_idle(4);
      bp_offset = offset;
      bp_length = 30;
      bp_armed = 1'b1;
      send(end_token());
      send(end_token());
      send(end_token());
      wait_idle(4);
    end
    case_room_stall();
    case_stalled_match();
    case_literal_after_bank_beat();
    case_two_empty_ends();
    case_mixed_stalls();
    case_end_behind_end();
    case_crossing_after_two_beats();
    case_match_after_lane_8_beats();
    case_crossing_into_fourth_word();
    case_crossing_beat_room();
    ready_mode = 1;
    ready_percent = 50;
    random_traffic(600, 1, 3);
    ready_percent = 15;
    random_traffic(300, 1, 3);
    ready_percent = 90;
    random_traffic(600, 1, 3);
    ready_mode = 2;
    random_traffic(800, 1, 3);
    for (int i = 0; i < 200; i++)
      send(literal_token(random64(), 8, 1'b0));
    send(match_token(4000, 1000, 1'b1));
    wait_idle();
    ready_mode = 0;
    check_status("backpressure");
  endtask

  task automatic post_reset_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    bit aborted;
    while (ctl_req_at >= 0)
      @(posedge clk);
    if (!ctl_rst_n)
      repeat (3)
        host_sync();
    csr_read_full(address, 0, 1'b0, value, aborted);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: first read after the reset of %h gives %h, expected %h", what, address, value, expected));
  endtask

  function automatic void check_first_token_after_core_reset(input string what);
    if (first_take_after_reset < 0)
      fail($sformatf("%s: no token taken after the core reset", what));
    else if (core_high_edge >= 0 && first_take_after_reset > core_high_edge + 4)
      fail($sformatf("%s: first token after the core reset taken at edge %0d, reset released at %0d", what,
                     first_take_after_reset, core_high_edge));
  endfunction

  task automatic reset_during_access(input int kind, input int channel, input int offset);
    logic [31:0] value;
    bit aborted;
    longint base;
    string what;
    what = $sformatf("reset kind %0d channel %0d offset %0d", kind, channel, offset);
    csr_write(ADDR_IRQ_ENABLE, 32'h5);
    csr_write(ADDR_INJ_DATA, 32'h5A5A_0000 | 32'(offset));
    tick(1);
    base = cycle;
    if (kind != 1)
      core_reset_at(base + 2 + offset, 4);
    if (kind != 0)
      ctl_reset_at(base + 2 + offset, 8);
    if (kind != 1) begin
      send_literal_bytes(5);
      send(match_token(3, 2, 1'b1));
    end
    if (channel == 0) begin
      csr_write_full(ADDR_IRQ_ENABLE, 32'hA, 4'hF, 2, kind != 0, aborted);
      if (kind == 0) begin
        irq_enable_shadow = 4'hA;
        if (aborted)
          fail({what, ": write aborted by a core reset"});
      end
    end else begin
      csr_read_full(ADDR_INJ_DATA, 2, kind != 0, value, aborted);
      if (kind == 0 && (aborted || value !== (32'h5A5A_0000 | 32'(offset))))
        fail($sformatf("%s: read across a core reset gives %h (aborted %0d)", what, value, aborted));
    end
    if (kind != 0) begin
      post_reset_read(ADDR_IRQ_ENABLE, 32'h0, 32'hF, what);
      irq_enable_shadow = 4'h0;
      expect_csr(ADDR_INJ_DATA, 32'h0, 32'hFFFF_FFFF, {what, ": INJ_DATA after control reset"});
      expect_csr(ADDR_STATUS, 32'h0, 32'h10F, {what, ": STATUS after control reset"});
      sb.ctl_reset();
    end else begin
      expect_csr(ADDR_IRQ_ENABLE, channel == 0 ? 32'hA : 32'h5, 32'hF, {what, ": IRQ_ENABLE after core reset"});
      expect_csr(ADDR_INJ_DATA, 32'h5A5A_0000 | 32'(offset), 32'hFFFF_FFFF, {what, ": INJ_DATA after core reset"});
    end
    wait_resets_done();
    wait_idle();
    if (kind != 1)
      check_first_token_after_core_reset(what);
    expect_csr(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
  endtask

  task automatic event_against_reset(input int kind, input int offset);
    logic [31:0] status_value;
    logic [31:0] fp_value;
    longint poison_offset;
    longint taken;
    longint seen_before;
    string what;
    what = $sformatf("event against reset kind %0d offset %0d", kind, offset);
    clear_status(4'hF);
    send_literal_bytes(random_range(2, 30));
    wait_idle();
    poison_offset = q_offset;
    seen_before = poison_bytes_seen;
    send(literal_token(random64(), 9, 1'b0));
    send_literal_bytes(8);
    wait_sent();
    taken = tokens_taken;
    if (kind != 1)
      core_reset_at(cycle + 2 + offset, 4);
    if (kind != 0)
      ctl_reset_at(cycle + 2 + offset, 8);
    wait_resets_done();
    send(end_token());
    wait_idle();
    tick(20);
    csr_read(ADDR_STATUS, status_value);
    csr_read(ADDR_FP_LO, fp_value);
    if (status_value[0] && fp_value != 32'(poison_offset))
      fail($sformatf("%s: STATUS.POISON set with FP_OFFSET %0d, expected %0d", what, fp_value, poison_offset));
    if (kind == 0 && poison_bytes_seen != seen_before && !status_value[0])
      fail($sformatf("%s: poisoned bytes left the block but the event was lost in a core reset", what));
    if (kind == 0 && offset >= 12 && !status_value[0])
      fail($sformatf("%s: POISON event lost across a core reset", what));
    if (kind == 1 && offset >= 40 && status_value[0])
      fail($sformatf("%s: STATUS.POISON survived a control reset that came long after the event", what));
    sb.status = status_value[3:0];
    sb.fp_valid = 1'b0;
  endtask

  task automatic arm_against_reset(input int kind, input int offset);
    logic [31:0] value;
    longint base;
    longint previous;
    longint word;
    bit armed_after;
    string what;
    what = $sformatf("arm against reset kind %0d offset %0d", kind, offset);
    clear_status(4'hF);
    send(end_token());
    wait_idle();
    csr_write(ADDR_INJ_DATA, 32'h0000_0400);
    csr_write(ADDR_INJ_CHECK, 32'h0);
    tick(1);
    base = cycle;
    if (kind != 1)
      core_reset_at(base + 6 + offset, 4);
    if (kind != 0)
      ctl_reset_at(base + 6 + offset, 8);
    csr_write(ADDR_INJ_CTRL, 32'h103);
    wait_resets_done();
    csr_read(ADDR_STATUS, value);
    armed_after = value[8];
    csr_read(ADDR_INJ_CTRL, value);
    if (value[8] != armed_after)
      fail($sformatf("%s: INJ_CTRL.ARM %0d and STATUS.INJ_ARMED %0d disagree", what, value[8], armed_after));
    previous = sb.inj_words.size();
    if (armed_after) begin
      csr_read(ADDR_INJ_DATA, value);
      sb.arm(3, value, 7'h0);
    end
    send_literal_bytes(64);
    wait_idle();
    expect_csr(ADDR_INJ_CTRL, 32'h0, 32'h100, {what, ": ARM after a write to the bank"});
    if (sb.inj_words.size() > previous) begin
      word = sb.inj_words[sb.inj_words.size() - 1];
      send_literal_bytes(NEAR + 8);
      send(match_token(8, int'(q_offset - 4 * word), 1'b1));
    end else begin
      send(match_token(64, 64, 1'b1));
    end
    wait_idle();
    expect_csr(ADDR_CORR_COUNT, 32'(sb.corr_count), 32'hFFFF, {what, ": CORR_COUNT"});
  endtask

  string reset_end_armed = "";  // ARM read after each arm at a core reset's end, in order

  // An arm taken at control edge `at`, counted from the first edge that
  // samples rst_n high after a core reset of minimum length. The core's
  // registers leave the reset at edge 2, so an arm at edge 1 or before is
  // dropped, and one at edge 2 or later is taken.
  task automatic arm_at_reset_end(input int at);
    logic [31:0] value;
    longint origin;
    longint release_edge;
    bit armed;
    string what;
    what = $sformatf("arm at edge %0d of a core reset's end", at);
    new_stream();
    wait_idle();
    clear_status(4'hF);
    csr_write(ADDR_INJ_DATA, 32'h0000_0800);
    csr_write(ADDR_INJ_CHECK, 32'h0);
    csr_write(ADDR_INJ_CTRL, 32'h6);

    // A write issued after a host edge is taken three control edges later
    host_sync();
    origin = cycle;
    release_edge = origin + 12 + edge_parity(at);
    core_reset_at(release_edge - 4, 4);
    repeat ((release_edge + at - 6 - origin) / 2)
      host_sync();
    csr_write(ADDR_INJ_CTRL, 32'h106);
    wait_resets_done();
    if (write_take_edge - core_high_edge != at)
      fail($sformatf("%s: arm taken at edge %0d, rst_n first sampled high at %0d", what, write_take_edge,
                     core_high_edge));

    // ARM before any word is written
    csr_read(ADDR_INJ_CTRL, value);
    armed = value[8];
    if (value[2:0] !== 3'd6)
      fail($sformatf("%s: INJ_CTRL reads %h, expected BANK 6", what, value));
    if (at <= 1 && armed)
      fail({what, ": ARM reads 1 after an arm written during the core reset"});
    if (at >= 2 && !armed)
      fail({what, ": ARM reads 0 after an arm written after the core reset"});
    reset_end_armed = {reset_end_armed, armed ? "1" : "0"};
    if (at >= 2)
      sb.arm(6, 32'h0000_0800, 7'h0);

    // two words of bank 6, the first hit if armed, copied back
    send_literal_bytes(64);
    wait_idle();
    expect_csr(ADDR_INJ_CTRL, 32'h6, 32'h1FF, {what, ": INJ_CTRL after two words of bank 6"});
    send_literal_bytes(NEAR + 8);
    send(match_token(4, int'(q_offset) - 24, 1'b0));
    send(match_token(4, int'(q_offset) - 56, 1'b1));
    wait_idle();
    check_status(what);
  endtask

  localparam int LANDING_TAG = 41;
  string landing_status = "";  // STATUS[3:0] after each poisoned beat against a core reset, in order
  int landing_slot_wait[2] = '{-1, -1};  // read slot wait of the match from SRAM, by slot parity

  // A poisoned beat lands in the staging register four edges after its take,
  // or five for a match that waits for its read slot, and the core's registers
  // see a core reset two edges after the pin is first sampled low. The wait of
  // a match from SRAM is measured first on a clean match at the same slot
  // parity, from the edge that loads its first beat. The parity is counted
  // from the first edge that sampled rst_n high.
  task automatic poison_landing_against_reset(input bit from_sram, input int parity, input int after);
    logic [31:0] status_value;
    logic [31:0] low_value;
    logic [31:0] high_value;
    logic [103:0] token;
    longint poison_offset;
    longint take_edge;
    longint landing_edge;
    longint request_edge;
    int slot_wait;
    int latency;
    int load_delay;
    bit [3:0] due;
    bit irq_due;
    string kind;
    string what;
    new_stream();
    wait_idle();
    clear_status(4'hF);
    slot_wait = 0;

    // history and slot wait
    if (!from_sram) begin
      // A poisoned one-token stream first latches FP_OFFSET at 0, to make a lost event show there as well
      send(literal_token(random64(), 9, 1'b1));
      send_literal_bytes(40);
      token = literal_token(random64(), 9, 1'b0);
      due = EV_POISON | EV_PROTO;
    end else begin
      send_literal_bytes(16);
      send(literal_token(random64(), 9, 1'b0));
      send_literal_bytes(NEAR + 24);
      wait_idle();
      load_delay = int'(q_offset % 16) + 8 >= 16 ? 1 : 2;
      at_parity(edge_parity(core_high_edge + parity));
      clear_tag(LANDING_TAG);
      send(match_token(8, int'(q_offset) - 32, 1'b0), 0, LANDING_TAG);
      wait_idle();
      check_parity(LANDING_TAG, edge_parity(core_high_edge + parity), "slot wait probe");
      latency = int'(tag_first_load[LANDING_TAG] - tag_first_edge[LANDING_TAG]);
      slot_wait = latency - LANDING_EDGES - load_delay;
      if (slot_wait < 0 || slot_wait > 1) begin
        fail($sformatf("slot wait probe: 8-byte match from SRAM with latency %0d", latency));
        slot_wait = 0;
      end
      landing_slot_wait[parity] = slot_wait;
      send_literal_bytes(8);
      token = match_token(8, int'(q_offset) - 16, 1'b0);
      due = EV_POISON | EV_UNCORR;
    end
    wait_idle();
    csr_write(ADDR_IRQ_ENABLE, 32'h1);
    clear_status(4'hF);

    // take, landing and reset
    poison_offset = q_offset;
    at_parity(edge_parity(core_high_edge + parity));
    take_edge = cycle + 1;
    landing_edge = take_edge + LANDING_EDGES + slot_wait;
    request_edge = landing_edge + after - 2;
    if (from_sram)
      kind = "match from SRAM";
    else
      kind = "literal";
    what = $sformatf("poisoned %s at offset %0d taken at edge %0d, landing at %0d, core registers reset at %0d",
                     kind, poison_offset, take_edge, landing_edge, landing_edge + after);
    clear_tag(LANDING_TAG);
    send(token, 0, LANDING_TAG);
    core_reset_at(request_edge, 4);
    wait_resets_done();
    if (tag_tokens[LANDING_TAG] != 1 || tag_first_edge[LANDING_TAG] != take_edge)
      fail($sformatf("%s: token taken at edge %0d instead", what, tag_first_edge[LANDING_TAG]));
    if (core_low_edge != request_edge)
      fail($sformatf("%s: rst_n first sampled low at edge %0d, not %0d", what, core_low_edge, request_edge));
    tick(40);

    // outcome at the control side
    csr_read(ADDR_STATUS, status_value);
    csr_read(ADDR_FP_LO, low_value);
    csr_read(ADDR_FP_HI, high_value);
    host_sync();
    host_sync();
    landing_status = {landing_status, $sformatf("%h", status_value[3:0])};

    // A reset at the landing edge itself keeps the beat out of the staging register and leaves the token's events free
    if (after == 0 && (status_value[3:0] & ~due) != 4'h0)
      fail($sformatf("%s: STATUS[3:0] %b, only bits of %b may be set", what, status_value[3:0], due));
    if (after > 0 && status_value[3:0] !== due)
      fail($sformatf("%s: STATUS[3:0] %b, expected %b", what, status_value[3:0], due));
    if ((after > 0 || status_value[0]) && {high_value, low_value} !== 64'(poison_offset))
      fail($sformatf("%s: FP_OFFSET %0d, expected %0d", what, {high_value, low_value}, poison_offset));
    irq_due = after > 0 ? 1'b1 : status_value[0];
    if (s_irq !== irq_due)
      fail($sformatf("%s: irq %0d with STATUS[3:0] %b and IRQ_ENABLE 0001, expected %0d", what, s_irq,
                     status_value[3:0], irq_due));

    sb.status = status_value[3:0];
    sb.fp_valid = status_value[0] && {high_value, low_value} === 64'(poison_offset);
    sb.fp_offset = poison_offset;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit aborted;
    initial_reset();

    // core reset alone, minimum length, from random states in mid-traffic
    for (int round = 0; round < 10; round++) begin
      ready_mode = round % 3;
      ready_percent = 60;
      random_traffic(random_range(10, 120), 2, 4);
      tick(random_range(0, 7));
      core_reset_at(cycle + 2 + random_range(0, 3), 4);
      send_literal_bytes(12);
      send(match_token(20, 7, 1'b0));
      send(literal_token(random64(), 8, 1'b1));
      wait_resets_done();
      ready_mode = 0;
      check_first_token_after_core_reset($sformatf("core reset round %0d", round));
      wait_idle();
      expect_csr(ADDR_PROTO_COUNT, 32'(sb.proto_count), 32'hFFFF, "PROTO_COUNT after core reset");
      expect_csr(ADDR_UNCORR_COUNT, 32'(sb.uncorr_count), 32'hFFFF, "UNCORR_COUNT after core reset");
    end

    // core reset released on even and on odd edges of the control clock
    for (int parity = 0; parity < 4; parity++) begin
      host_sync();
      tick(1);
      core_reset_at(cycle + 2, 4 + parity);
      fork
        begin
          for (int i = 0; i < 6; i++)
            expect_csr(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset");
        end
        begin
          send_literal_bytes(30);
          send(match_token(40, 16, 1'b1));
        end
      join
      wait_resets_done();
      wait_idle();
      check_first_token_after_core_reset("core reset parity");
    end

    $display("core reset released %0d times on a control edge, %0d times between", releases_on_ctl_edge,
             releases_between_ctl_edges);
    if (releases_on_ctl_edge == 0 || releases_between_ctl_edges == 0)
      fail("rst_n was not released on both phases of the control clock");

    // control reset alone in mid-traffic: the stream and counters run on
    csr_write(ADDR_IRQ_ENABLE, 32'hF);
    csr_write(ADDR_INJ_DATA, 32'hDEAD_BEEF);
    csr_write(ADDR_INJ_CHECK, 32'h55);
    csr_write(ADDR_INJ_CTRL, 32'h6);
    fork
      random_traffic(300, 0, 2);
      begin
        tick(100);
        ctl_reset_at(cycle + 2, 8);
        post_reset_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "control reset");
        irq_enable_shadow = 4'h0;
        sb.ctl_reset();
      end
    join
    wait_idle();
    expect_csr(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after control reset");
    expect_csr(ADDR_INJ_DATA, 32'h0, 32'hFFFF_FFFF, "INJ_DATA after control reset");
    expect_csr(ADDR_INJ_CHECK, 32'h0, 32'hFFFF_FFFF, "INJ_CHECK after control reset");
    expect_csr(ADDR_INJ_CTRL, 32'h0, 32'hFFFF_FFFF, "INJ_CTRL after control reset");
    expect_csr(ADDR_FP_LO, 32'h0, 32'hFFFF_FFFF, "FP_OFFSET_LO after control reset");
    expect_csr(ADDR_CORR_COUNT, 32'(sb.corr_count), 32'hFFFF, "CORR_COUNT kept by control reset");
    expect_csr(ADDR_UNCORR_COUNT, 32'(sb.uncorr_count), 32'hFFFF, "UNCORR_COUNT kept by control reset");
    expect_csr(ADDR_PROTO_COUNT, 32'(sb.proto_count), 32'hFFFF, "PROTO_COUNT kept by control reset");
    if (irq)
      fail("irq high after a control reset");

    // every cycle of each AXI4-Lite channel, each reset alone and both
    for (int kind = 0; kind < 3; kind++)
      for (int channel = 0; channel < 2; channel++)
        for (int offset = 0; offset < 14; offset++)
          reset_during_access(kind, channel, offset);

    // both resets together, in several orders and overlaps
    for (int order = 0; order < 4; order++) begin
      random_traffic(40, 1, 5);
      tick(1);
      case (order)
        0: begin
          core_reset_at(cycle + 2, 4);
          ctl_reset_at(cycle + 2, 8);
        end
        1: begin
          core_reset_at(cycle + 2, 4);
          ctl_reset_at(cycle + 4, 8);
        end
        2: begin
          ctl_reset_at(cycle + 2, 8);
          core_reset_at(cycle + 5, 4);
        end
        default: begin
          ctl_reset_at(cycle + 2, 12);
          core_reset_at(cycle + 9, 4);
        end
      endcase
      send_literal_bytes(9);
      send(end_token());
      post_reset_read(ADDR_STATUS, 32'h0, 32'h100, "both resets");
      sb.ctl_reset();
      irq_enable_shadow = 4'h0;
      wait_resets_done();
      wait_idle();
      check_first_token_after_core_reset("both resets");
      clear_status(4'hF);
      sb.status = 4'h0;
    end

    // transfers between the clocks: a pending event and an arm in flight
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 16; offset++)
        event_against_reset(kind, offset);
    event_against_reset(1, 40);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 12; offset++)
        arm_against_reset(kind, offset);

    // a poisoned beat against a core reset at its landing edge and the two after
    for (int source = 0; source < 2; source++)
      for (int parity = 0; parity < 2; parity++)
        for (int after = 0; after < 3; after++)
          poison_landing_against_reset(source == 1, parity, after);
    $display("check poisoned beat against a core reset: STATUS after resets at landing edges 0 to 2, %s: %s",
             "literal then match, parity 0 then 1", landing_status);
    $display("check poisoned beat against a core reset: the match from SRAM waits %0d and %0d edges at %s",
             landing_slot_wait[0], landing_slot_wait[1], "slot parities 0 and 1");
    csr_write(ADDR_IRQ_ENABLE, 32'h0);
    clear_status(4'hF);

    // an arm at each control edge around the end of a core reset, on both phases
    for (int at = -4; at <= 4; at++)
      arm_at_reset_end(at);
    $display("check arm at the end of a core reset: ARM after arms at edges -4 to 4: %s", reset_end_armed);

    // a core reset cancels an armed injection
    clear_status(4'hF);
    send(end_token());
    wait_idle();
    arm_injection(4, 32'h0000_0010, 7'h0);
    core_reset_at(cycle + 2, 4);
    wait_resets_done();
    expect_csr(ADDR_STATUS, 32'h0, 32'h100, "INJ_ARMED after a core reset");
    expect_csr(ADDR_INJ_CTRL, 32'h4, 32'h1FF, "INJ_CTRL after a core reset");
    send_literal_bytes(NEAR + 64);
    send(match_token(NEAR + 64, NEAR + 64, 1'b1));
    wait_idle();
    check_status("injection cancelled by a core reset");

    // control reset held while a POISON event is raised
    clear_status(4'hF);
    send(end_token());
    wait_idle();
    tick(1);
    ctl_reset_at(cycle + 2, 60);
    tick(12);
    send_literal_bytes(21);
    send(literal_token(random64(), 9, 1'b1));
    wait_idle();
    wait_resets_done();
    sb.status = 4'b0011;
    sb.fp_valid = 1'b1;
    sb.fp_offset = 21;
    csr_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("events raised during a control reset were lost: STATUS %h", value));
    expect_csr(ADDR_FP_LO, 32'd21, 32'hFFFF_FFFF, "FP_OFFSET after an event during control reset");
    clear_status(4'hF);

    irq_through_control_reset();

    // a final stream after all of it
    random_traffic(100, 0, 0);
    send(end_token());
    wait_idle();
    csr_read_full(ADDR_ID, 0, 1'b0, value, aborted);
    if (value != ID_VALUE)
      fail("ID after the resets");
  endtask

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] previous;
    bit aborted;
    longint word;
    initial_reset();

    // register map and reset values
    expect_csr(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_csr(ADDR_STATUS, 0, 32'hFFFF_FFFF, "STATUS reset value");
    expect_csr(ADDR_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    expect_csr(ADDR_FP_LO, 0, 32'hFFFF_FFFF, "FP_OFFSET_LO reset value");
    expect_csr(ADDR_FP_HI, 0, 32'hFFFF_FFFF, "FP_OFFSET_HI reset value");
    expect_csr(ADDR_INJ_CTRL, 0, 32'hFFFF_FFFF, "INJ_CTRL reset value");
    expect_csr(ADDR_INJ_DATA, 0, 32'hFFFF_FFFF, "INJ_DATA reset value");
    expect_csr(ADDR_INJ_CHECK, 0, 32'hFFFF_FFFF, "INJ_CHECK reset value");
    csr_write(ADDR_ID, 32'h0);
    expect_csr(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID is read-only");
    for (int address = 0; address < 12'h40; address += 4) begin
      if (address inside {12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034,
                          12'h038})
        continue;
      csr_write(12'(address), 32'hFFFF_FFFF);
      expect_csr(12'(address), 0, 32'hFFFF_FFFF, "unlisted address");
    end
    expect_csr(12'hFFC, 0, 32'hFFFF_FFFF, "unlisted address FFC");
    csr_write(ADDR_INJ_DATA, 32'h1122_3344);
    csr_write(ADDR_INJ_DATA, 32'hAABB_CCDD, 4'b0101);
    expect_csr(ADDR_INJ_DATA, 32'h11BB_33DD, 32'hFFFF_FFFF, "INJ_DATA byte strobes");
    csr_write(ADDR_INJ_DATA, 32'hFFFF_FFFF, 4'b0000);
    expect_csr(ADDR_INJ_DATA, 32'h11BB_33DD, 32'hFFFF_FFFF, "INJ_DATA with no strobe");
    csr_write(ADDR_INJ_CHECK, 32'hFFFF_FFFF);
    expect_csr(ADDR_INJ_CHECK, 32'h7F, 32'hFFFF_FFFF, "INJ_CHECK field");
    csr_write(ADDR_INJ_CTRL, 32'hFFFF_FEFF);
    expect_csr(ADDR_INJ_CTRL, 32'h7, 32'hFFFF_FFFF, "INJ_CTRL bank field");
    csr_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_csr(ADDR_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE field");
    csr_write(ADDR_IRQ_ENABLE, 32'h0, 4'b0010);
    expect_csr(ADDR_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE upper strobe only");
    csr_write(ADDR_IRQ_ENABLE, 32'h0);
    csr_write(ADDR_INJ_CHECK, 32'h0);
    csr_write(ADDR_INJ_CTRL, 32'h0);

    // a read and a write of one register taken together
    csr_write(ADDR_INJ_DATA, 32'h0000_1111);
    fork
      csr_write(ADDR_INJ_DATA, 32'h0000_2222);
      csr_read(ADDR_INJ_DATA, value);
    join
    if (value != 32'h0000_1111)
      fail($sformatf("read taken with a write of the same register returns %h, expected the old value", value));
    expect_csr(ADDR_INJ_DATA, 32'h0000_2222, 32'hFFFF_FFFF, "write taken with a read");
    csr_write(ADDR_INJ_DATA, 32'h0);

    // slow response channels
    csr_write_full(ADDR_IRQ_ENABLE, 32'h3, 4'hF, 5, 1'b0, aborted);
    irq_enable_shadow = 4'h3;
    csr_read_full(ADDR_IRQ_ENABLE, 7, 1'b0, value, aborted);
    if (value != 32'h3)
      fail("read with a slow ready");

    // POISON raised on odd and on even core cycles
    csr_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int shift = 0; shift < 6; shift++) begin
      longint poison_offset;
      send_literal_bytes(random_range(1, 9));
      wait_idle();
      poison_offset = q_offset;
      host_sync();
      tick(shift);
      send(literal_token(random64(), 9, 1'b0));
      wait_idle();
      host_sync();
      host_sync();
      check_status($sformatf("POISON raised with shift %0d", shift));
      if (!s_irq)
        fail("irq low with STATUS.POISON set and enabled");
      if (sb.fp_offset != poison_offset)
        fail("scoreboard first-poison offset");
      clear_status(4'hF);
      host_sync();
      host_sync();
      if (s_irq)
        fail("irq high after STATUS was cleared");
    end
    send(end_token());
    wait_idle();

    // one arm, one corrected word
    arm_injection(6, 32'h0800_0000, 7'h0);
    send_literal_bytes(1024);
    send(match_token(1024, 1024, 1'b0));
    send(match_token(1024, 2041, 1'b1));
    wait_idle();
    check_status("one arm");
    if (sb.inj_words.size() != 1)
      fail("scoreboard injected more than one word");
    if (sb.corr_count < 2)
      fail("corrected word not read twice");

    // the control clock held by ctl_phase high, then back to toggling
    phase_mode = 1;
    fork
      random_traffic(200, 1, 5);
      for (int i = 0; i < 20; i++)
        csr_read(ADDR_PROTO_COUNT, previous);
    join
    phase_mode = 0;
    send(end_token());
    wait_idle();
    check_status("ctl_phase held high");
    clear_status(4'hF);

    // counters read while they change
    previous = 0;
    fork
      begin
        send_literal_bytes(40);
        for (int i = 0; i < 300; i++)
          send(literal_token(random64(), 9 + i % 7, 1'b0));
        send(end_token());
      end
      for (int i = 0; i < 60; i++) begin
        csr_read(ADDR_PROTO_COUNT, value);
        if (value < previous)
          fail("PROTO_COUNT went down");
        previous = value;
      end
    join
    wait_idle();
    check_status("counters read in traffic");

    read_behind_waiting_response();
    control_clock_realign();
  endtask

  task automatic test_lz4like();
    logic [103:0] token;
    initial_reset();
    latency_assert = 1'b0;
    for (int start = 0; start < 16; start += 5) begin
      send_literal_bytes(start);
      wait_idle();
      for (int i = 0; i < 16; i++)
        send(literal_token(random64(), 1, i == 15), 0, 1 + start);
      wait_idle();
      $display("sixteen 1-byte literals from offset %0d: worst latency %0d", start, tag_worst_latency[1 + start]);
      if (tag_worst_latency[1 + start] > LATENCY_LIMIT)
        fail($sformatf("sixteen 1-byte literals from offset %0d: latency %0d", start, tag_worst_latency[1 + start]));
    end
    send_literal_bytes(300 + 5);
    for (int i = 0; i < 600; i++) begin
      send(literal_token(random64(), 2, 1'b0), 0, 20);
      send(match_token(4, 300, 1'b0), 0, 20);
      fill_queue_limit(16);
    end
    send(end_token());
    wait_idle();
    $display("LZ4-like run: %0d tokens in %0d cycles", tag_tokens[20], tag_last_edge[20] - tag_first_edge[20] + 1);
    send_literal_bytes(400);
    for (int round = 0; round < 10; round++) begin
      int distance;
      distance = round < 3 ? 3 + 4 * round : (round < 6 ? NEAR - 4 + 3 * (round - 3) : 150 + 80 * (round - 6));
      for (int i = 0; i < 40; i++)
        send(match_token(3, distance, 1'b0), 0, 21);
      send(literal_token(random64(), 3, 1'b0));
      for (int i = 0; i < 20; i++)
        send(literal_token(random64(), 8, 1'b0), 0, 22);
      fill_queue_limit(16);
    end
    send(end_token());
    wait_idle();
    mixed_rate(1000, 58);
    mixed_rate(100, 59);
    check_status("LZ4-like");
  endtask

  task automatic latency_probe(input logic [103:0] token, input int parity = -1, input int tag = 1);
    wait_idle(8);
    if (parity >= 0)
      at_parity(parity);
    clear_tag(tag);
    send(token, 0, tag);
    wait_idle(8);
    if (parity >= 0)
      check_parity(tag, parity, "latency probe");
  endtask

  // A word that its token fills is loaded one edge after landing, also while
  // an older word that has been sent still waits for its bank write register.
  task automatic full_word_behind_waiting_word();
    for (int parity = 0; parity < 2; parity++)
      for (int streams = 1; streams <= 4; streams++)
        for (int bytes = 1; bytes <= 8; bytes++) begin
          new_stream();
          wait_idle(2);
          clear_tag(2);
          at_parity(parity);
          for (int i = 0; i < streams; i++)
            send(literal_token(random64(), bytes, 1'b1));
          send(literal_token(random64(), 8, 1'b0));
          send(literal_token(random64(), 8, 1'b0), 0, 2);
          wait_idle(2);
        end
  endtask

  task automatic test_latency();
    int distances[] = '{1, 3, 9, 15, 16, 40, NEAR - 1, NEAR, NEAR + 1, 1000, 65536};
    int wrap_distances[] = '{8, 20, NEAR, NEAR + 1, 1000};
    initial_reset();
    for (int i = 0; i < 65536 / 8 + 8; i++) begin
      send(literal_token(random64(), 8, 1'b0));
      fill_queue_limit(16);
    end
    wait_idle();
    latency_assert = 1'b1;
    for (int start = 0; start < 16; start++)
      for (int parity = 0; parity < 2; parity++) begin
        for (int count = 1; count <= 8; count++) begin
          pad_to(start);
          latency_probe(literal_token(random64(), count, 1'b0), parity);
        end
        foreach (distances[i]) begin
          pad_to(start);
          latency_probe(match_token(i % 2 ? 3 : 20, distances[i], 1'b0), parity);
        end
        pad_to(start);
        latency_probe(match_token(4, NEAR + 1 + start, 1'b0), parity);
      end

    // one beat from lane 9 into the next word
    foreach (wrap_distances[i])
      for (int parity = 0; parity < 2; parity++) begin
        pad_to(9);
        latency_probe(match_token(16, wrap_distances[i], 1'b0), parity);
      end

    // case 11: a 4-byte match from SRAM inside its word, after 36 bytes have left
    foreach (distances[i]) begin
      int worst[2];
      if (distances[i] <= NEAR)
        continue;
      for (int parity = 0; parity < 2; parity++) begin
        new_stream();
        send_literal_bytes(distances[i] - distances[i] % 16 + 32);
        send_literal_bytes(36);
        latency_probe(match_token(4, distances[i], 1'b0), parity, 2);
        worst[parity] = tag_worst_latency[2];
      end
      $display("4-byte match at distance %0d from lane 4: latency %0d and %0d on the two slot parities", distances[i],
               worst[0], worst[1]);
    end
    pad_to(5);
    latency_probe(literal_token(random64(), 12, 1'b0));
    latency_probe(match_token(8, 70000 % 65536 + 40000, 1'b0));
    latency_probe(literal_token(random64(), 4, 1'b1));
    latency_probe(literal_token(random64(), 5, 1'b0));
    latency_probe(match_token(7, 5, 1'b1));
    full_word_behind_waiting_word();
    latency_assert = 1'b0;
    wait_idle();
    check_status("latency");
    $display("latency measured on %0d tokens, worst %0d on %s", latency_count, latency_worst, latency_worst_token);
    $display("worst latency by parity of the take edge: %0d and %0d", latency_parity_worst[0], latency_parity_worst[1]);
    for (int i = 0; i < 16; i++)
      if (latency_histogram[i] > 0)
        $display("latency %0d: %0d tokens", i, latency_histogram[i]);
    if (latency_count < 16 * 2 * 20)
      fail($sformatf("only %0d tokens measured", latency_count));
    $display("FIGURE token_latency_cycles %0d", latency_worst);
  endtask

  task automatic test_workload();
    real literal_rate;
    real copy_rate;
    real rate;
    int distances[] = '{NEAR, NEAR + 1, NEAR + 16, NEAR + 5, 1000, 4096, 9999, 16384, 20000, 32768, 40000, 50001,
                        65536, 65535, 65536, NEAR + 3, 60000, 65536};
    longint copy_bytes;
    int mixed_distances[] = '{NEAR, NEAR + 1, NEAR + 9, 1000, 4096, 65535};
    real lane_worst;
    real mixed_worst;
    int mixed_below;
    string mixed_worst_case;
    initial_reset();
    literal_rate = 100.0;
    for (int start = 0; start < 16; start++) begin
      send_literal_bytes(start);
      for (int i = 0; i < 128; i++) begin
        send(literal_token(random64(), 8, i == 127), 0, 1 + start);
        fill_queue_limit(24);
      end
    end
    wait_sent();
    for (int start = 0; start < 16; start++) begin
      rate = 8.0 * real'(tag_tokens[1 + start]) / real'(tag_last_edge[1 + start] - tag_first_edge[1 + start] + 1);
      $display("literal phase from offset %0d: %0.3f bytes per cycle, %0d stall cycles (first before token %0d)", start,
               rate, tag_stall_cycles[1 + start], tag_first_stall[1 + start]);
      if (rate < literal_rate)
        literal_rate = rate;
      // The second token of a phase may wait for the last words of the phase before
      if (tag_late_stalls[1 + start] > 0)
        fail($sformatf("literal phase from offset %0d: %0d stall cycles after its first two tokens", start,
                       tag_late_stalls[1 + start]));
    end

    // 8-byte literals across stream ends, each pair of lengths from 16 to 72 bytes
    for (int first = 2; first <= 9; first++)
      for (int second = 2; second <= 9; second++) begin
        for (int i = 0; i < first; i++) begin
          send(literal_token(random64(), 8, i == first - 1), 0, 42);
          fill_queue_limit(24);
        end
        for (int i = 0; i < second; i++) begin
          send(literal_token(random64(), 8, i == second - 1), 0, 42);
          fill_queue_limit(24);
        end
      end
    wait_sent();
    $display("short streams of 8-byte literals: %0d tokens in %0d cycles, %0d stall cycles after the first two tokens",
             tag_tokens[42], tag_last_edge[42] - tag_first_edge[42] + 1, tag_late_stalls[42]);
    if (tag_late_stalls[42] > 0)
      fail($sformatf("8-byte literals in short streams: %0d stall cycles", tag_late_stalls[42]));

    for (int i = 0; i < 16384 / 8; i++) begin
      send(literal_token(random64(), 8, 1'b0));
      fill_queue_limit(24);
    end
    copy_bytes = 0;
    foreach (distances[i]) begin
      int distance;
      distance = distances[i] > q_offset ? int'(q_offset) : distances[i];
      send(match_token(i == 5 ? 8192 : 4096 + 3 * i, distance, 1'b0), 0, 40);
      copy_bytes += i == 5 ? 8192 : 4096 + 3 * i;
      fill_queue_limit(4);
    end
    wait_sent();
    watch_seq = tag_last_seq[40];
    send(literal_token(random64(), 8, 1'b1), 0, 41);
    wait_idle();
    $display("copy phase: %0d bytes, first match taken at edge %0d, last copied byte loaded at edge %0d, %0d stall cycles on the token link",
             copy_bytes, tag_first_edge[40], watch_edge, tag_stall_cycles[40]);
    if (watch_edge < 0)
      fail("last copied byte not seen");
    copy_rate = real'(copy_bytes) / real'(watch_edge - tag_first_edge[40] + 1);

    // One 4096-byte match from each lane. The last byte must be loaded within
    // the latency bound of the last beat, issued two edges per beat after the first.
    send_literal_bytes(320);
    lane_worst = 100.0;
    for (int start = 0; start < 16; start++) begin
      int edges;
      pad_to(start);
      wait_idle(4);
      clear_tag(62);
      at_parity((start + start / 8) % 2);
      watch_seq = sb.seq + LANE_COPY - 1;
      watch_edge = -1;
      send(match_token(LANE_COPY, 300, 1'b0), 0, 62);
      wait_idle(4);
      edges = int'(watch_edge - tag_first_edge[62]);
      rate = real'(LANE_COPY) / real'(edges + 1);
      $display("%0d-byte copy at distance 300 from lane %0d: last byte loaded %0d edges after the take, %0.3f bytes per cycle",
               LANE_COPY, start, edges, rate);
      if (watch_edge < 0 || edges > 2 * (LANE_COPY / 16 - 1) + LATENCY_LIMIT)
        fail($sformatf("%0d-byte copy from lane %0d: last byte loaded %0d edges after the take, bound %0d", LANE_COPY,
                       start, edges, 2 * (LANE_COPY / 16 - 1) + LATENCY_LIMIT));
      if (rate < lane_worst)
        lane_worst = rate;
    end
    $display("%0d-byte copies at distance 300: worst %0.3f bytes per cycle over the start lanes", LANE_COPY, lane_worst);

    // 8-byte literals alternating with 8-byte matches, from every lane
    for (int i = 0; i < 65536 / 8; i++) begin
      send(literal_token(random64(), 8, 1'b0));
      fill_queue_limit(24);
    end
    mixed_worst = 100.0;
    mixed_below = 0;
    foreach (mixed_distances[i])
      for (int start = 0; start < 16; start++) begin
        mixed_case(mixed_distances[i], start, (start + i) % 2, rate);
        if (rate < mixed_worst) begin
          mixed_worst = rate;
          mixed_worst_case = $sformatf("distance %0d from lane %0d", mixed_distances[i], start);
        end
        if (rate < MIXED_GOAL)
          mixed_below++;
      end
    send(end_token());
    wait_idle();
    $display("mixed traffic: worst %0.3f bytes per cycle at %s", mixed_worst, mixed_worst_case);
    if (mixed_below > 0)
      $display("MIXED TRAFFIC BELOW %0.1f BYTES PER CYCLE in %0d of %0d cases (worst %0.3f at %s)", MIXED_GOAL,
               mixed_below, 16 * $size(mixed_distances), mixed_worst, mixed_worst_case);

    check_status("workload");
    $display("FIGURE literal_bytes_per_cycle %0.2f", literal_rate);
    $display("FIGURE copy_bytes_per_cycle %0.2f", copy_rate);
    $display("FIGURE mixed_bytes_per_cycle %0.2f", mixed_worst);
  endtask

  // RANDOM STREAMS FROM THE MODEL'S VECTORS
  logic [111:0] vector_tokens[0:16383];
  logic [167:0] vector_words[0:16383];
  logic [63:0] vector_summary[0:15];

  function automatic void vector_entries(input int words, output entry_t entries[$]);
    int unsigned stream_id;
    longint word_in_stream;
    longint seq;
    entry_t entry;
    stream_id = 0;
    word_in_stream = 0;
    seq = 0;
    entries.delete();
    for (int w = 0; w < words; w++) begin
      logic [7:0] flags;
      logic [15:0] poison;
      logic [15:0] keep;
      logic [127:0] data;
      {flags, poison, keep, data} = vector_words[w];
      entry.stream = stream_id;
      entry.last = 1'b0;
      entry.poison = 1'b0;
      entry.undefined = 1'b0;
      entry.data = 8'd0;
      if (flags[2]) begin
        entry.kind = ENTRY_END_EMPTY;
        entry.offset = 0;
        entry.seq = seq;
        entry.last = 1'b1;
        entries.push_back(entry);
        stream_id++;
        word_in_stream = 0;
        continue;
      end
      for (int lane = 0; lane < 16; lane++)
        if (keep[lane]) begin
          entry.kind = ENTRY_BYTE;
          entry.data = data[8*lane +: 8];
          entry.poison = poison[lane];
          entry.offset = 16 * word_in_stream + lane;
          entry.seq = seq;
          entry.last = 1'b0;
          seq++;
          entries.push_back(entry);
        end
      word_in_stream++;
      if (flags[0]) begin
        entries[entries.size() - 1].last = 1'b1;
        stream_id++;
        word_in_stream = 0;
      end else if (flags[1]) begin
        entry.kind = ENTRY_END_LATER;
        entry.offset = 16 * (word_in_stream - 1) + $countones(keep);
        entry.last = 1'b1;
        entry.poison = 1'b0;
        entry.data = 8'd0;
        entries.push_back(entry);
        stream_id++;
        word_in_stream = 0;
      end
    end
  endfunction

  task automatic test_random(input int seed);
    string stem;
    int token_count;
    int word_count;
    entry_t entries[$];
    hb_scoreboard check;
    logic [31:0] value;
    stem = $sformatf("tests/cases/random_%0d", seed);
    for (int i = 0; i < 16; i++)
      vector_summary[i] = '1;
    $readmemh({stem, ".sum"}, vector_summary);
    $readmemh({stem, ".tok"}, vector_tokens);
    $readmemh({stem, ".out"}, vector_words);
    token_count = int'(vector_summary[0]);
    word_count = int'(vector_summary[1]);
    if ($isunknown(vector_summary[13]) || vector_summary[13] != 64'(seed) || token_count <= 0 || token_count > 16384
        || word_count <= 0 || word_count > 16384) begin
      fail($sformatf("vectors %s missing or unreadable", stem));
      return;
    end
    if (vector_summary[2] != 64'(NEAR)) begin
      fail($sformatf("vectors %s were made for NEAR_BYTES %0d, the design has %0d: run model/gen_cases.py", stem,
                     vector_summary[2], NEAR));
      return;
    end

    // the scoreboard and the model must agree before the design is judged
    vector_entries(word_count, entries);
    check = new(NEAR, "vector check");
    check.arm(int'(vector_summary[9]), vector_summary[10][31:0], vector_summary[11][6:0]);
    for (int i = 0; i < token_count; i++) begin
      longint first_seq;
      int added;
      check.push(vector_tokens[i][103:0], first_seq, added);
    end
    if (check.expected.size() != entries.size())
      fail($sformatf("scoreboard gives %0d entries, the model %0d", check.expected.size(), entries.size()));
    for (int i = 0; i < entries.size() && i < check.expected.size(); i++)
      if (check.expected[i].kind != entries[i].kind || check.expected[i].data != entries[i].data
          || check.expected[i].poison != entries[i].poison || check.expected[i].last != entries[i].last
          || check.expected[i].undefined
          || check.expected[i].kind == ENTRY_BYTE && check.expected[i].offset != entries[i].offset) begin
        fail($sformatf("scoreboard and model differ at entry %0d: %s against %s", i, entry_text(check.expected[i]),
                       entry_text(entries[i])));
        break;
      end
    if (check.corr_count != int'(vector_summary[3]) || check.uncorr_count != int'(vector_summary[4])
        || check.proto_count != int'(vector_summary[5]) || check.status != vector_summary[6][3:0])
      fail("scoreboard and model counters differ");
    if (errors > 0)
      return;

    initial_reset();
    use_vectors = 1'b1;
    foreach (entries[i])
      ref_q.push_back(entries[i]);
    arm_injection(int'(vector_summary[9]), vector_summary[10][31:0], vector_summary[11][6:0]);
    ready_mode = seed % 2 ? 1 : 2;
    ready_percent = 70;
    for (int i = 0; i < token_count; i++) begin
      send(vector_tokens[i][103:0], int'(vector_tokens[i][111:104]));
      fill_queue_limit(8);
    end
    wait_idle();
    ready_mode = 0;
    csr_read(ADDR_STATUS, value);
    if (value[3:0] != vector_summary[6][3:0])
      fail($sformatf("STATUS %b, model %b", value[3:0], vector_summary[6][3:0]));
    expect_csr(ADDR_CORR_COUNT, 32'(vector_summary[3]), 32'hFFFF, "CORR_COUNT against the model");
    expect_csr(ADDR_UNCORR_COUNT, 32'(vector_summary[4]), 32'hFFFF, "UNCORR_COUNT against the model");
    expect_csr(ADDR_PROTO_COUNT, 32'(vector_summary[5]), 32'hFFFF, "PROTO_COUNT against the model");
    if (vector_summary[7][0]) begin
      expect_csr(ADDR_FP_LO, vector_summary[8][31:0], 32'hFFFF_FFFF, "FP_OFFSET_LO against the model");
      expect_csr(ADDR_FP_HI, vector_summary[8][63:32], 32'hFFFF_FFFF, "FP_OFFSET_HI against the model");
    end
    if (bytes_seen != longint'(vector_summary[12]))
      fail($sformatf("%0d bytes seen, the model gives %0d", bytes_seen, vector_summary[12]));
  endtask

  // INJECTION GUARD
  // The bench works out the SRAM slots and the control edges from the ports:
  // slot edge 0 is the first edge that sampled rst_n high, and ctl_clk rises
  // on every other edge.
  localparam int GUARD_TAG = 50;
  localparam int GUARD_ARMED = 0;   // the pair is taken at or before the load
  localparam int GUARD_LOADED = 1;  // after the load, before the SRAM write
  localparam int GUARD_STORE = 2;   // at the edge of the SRAM write
  localparam int GUARD_NEXT = 3;    // within two control cycles after it
  localparam int GUARD_LATER = 4;
  localparam int RESET_BEFORE = 0;  // a core reset acts at or before the load
  localparam int RESET_LOADED = 1;  // after the load, at or before the SRAM write
  localparam int RESET_AFTER = 2;

  int guard_classes[2][5];  // by load-to-write distance less one, then by class
  int guard_arm_reads[2] = '{0, 0};  // ARM read at the arm's own edge, at the next control edge
  int guard_rounds = 0;
  int guard_writes_after_zero = 0;
  int guard_resets[3] = '{0, 0, 0};

  function automatic int edge_parity(input longint value);
    return int'(((value % 2) + 2) % 2);
  endfunction

  function automatic bit read_slot(input longint at_edge, input longint origin);
    return edge_parity(at_edge - origin) == 0;
  endfunction

  // The stream moves on to the start of the 16-byte word that holds the
  // bank's next word, and the pipeline empties.
  task automatic guard_position(input int bank);
    int target;
    target = bank < 4 ? 0 : 16;
    send_literal_bytes(int'((target - q_offset % 32 + 32) % 32));
    wait_idle();
  endtask

  // A write and a read offered together are taken at one control edge
  task automatic guard_pair(input logic [11:0] write_address, input logic [31:0] data, input logic [11:0] read_address,
                            output logic [31:0] value, output longint at_edge);
    fork
      csr_write(write_address, data);
      csr_read(read_address, value);
    join
    at_edge = write_take_edge;
    if (read_take_edge != write_take_edge)
      fail($sformatf("injection guard: pair taken apart, write at edge %0d and read at edge %0d", write_take_edge,
                     read_take_edge));
  endtask

  task automatic guard_wait_disarmed(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      csr_read(ADDR_STATUS, value);
      polls++;
    end while (value[8] && polls < 40);
    if (value[8])
      fail({what, ": ARM never fell"});
  endtask

  // One write to INJ_DATA, INJ_CHECK or INJ_CTRL, taken together with a read
  // of ARM, at an edge between the arm and a few control cycles after the SRAM
  // write of the injected word. A mask write that reached the injected word
  // would turn its single-bit error into a double one, which a copy shows.
  task automatic guard_round(input int variant, input int shift, input int delay, input bit trailing, input int bank);
    logic [11:0] address;
    logic [11:0] read_address;
    logic [31:0] data_mask;
    logic [6:0] check_mask;
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] after_zero;
    logic [31:0] field;
    logic [31:0] value;
    logic [31:0] readback;
    longint start;
    longint arm_edge;
    longint pair_edge;
    longint load_edge;
    longint store_edge;
    longint word;
    int distance;
    int kind;
    int bit_index;
    bit expect_armed;
    int errors_before;
    string what;
    what = $sformatf("injection guard: variant %0d shift %0d delay %0d trailing %0d bank %0d", variant, shift, delay,
                     trailing, bank);
    errors_before = errors + sb.errors;
    bit_index = random_range(0, 5);
    case (variant)
      0: begin
        address = ADDR_INJ_DATA;
        read_address = ADDR_STATUS;
        field = 32'hFFFF_FFFF;
        data_mask = 32'h1 << bit_index;
        check_mask = 7'h0;
        held = data_mask;
        written = 32'h3 << bit_index;
        after_zero = 32'h100 << bit_index;
      end
      1: begin
        address = ADDR_INJ_CHECK;
        read_address = ADDR_INJ_CTRL;
        field = 32'h7F;
        data_mask = 32'h0;
        check_mask = 7'h1 << bit_index;
        held = 32'(check_mask);
        written = 32'h3 << bit_index;
        after_zero = 32'h0;
      end
      default: begin
        address = ADDR_INJ_CTRL;
        read_address = ADDR_STATUS;
        field = 32'h1FF;
        data_mask = 32'h3 << bit_index;
        check_mask = 7'h0;
        held = 32'(bank);
        written = 32'(bank ^ 1);
        after_zero = 32'(bank ^ 2);
      end
    endcase
    guard_position(bank);
    start = q_offset;
    csr_write(ADDR_INJ_DATA, data_mask);
    csr_write(ADDR_INJ_CHECK, {25'd0, check_mask});

    // the arm, with a read of ARM at its own edge or at the next control edge
    fork
      csr_write(ADDR_INJ_CTRL, 32'h100 | 32'(bank));
      begin
        if (delay % 2 == 1)
          host_sync();
        csr_read(ADDR_STATUS, value);
      end
    join
    arm_edge = write_take_edge;
    sb.arm(bank, data_mask, check_mask);
    if (read_take_edge == arm_edge) begin
      guard_arm_reads[0]++;
      if (value[8])
        fail({what, ": ARM reads 1 at the edge that takes the arm"});
    end else if (read_take_edge == arm_edge + 2) begin
      guard_arm_reads[1]++;
      if (!value[8])
        fail({what, ": ARM reads 0 at the control edge after the arm"});
    end

    // the word of the bank, and the pair
    clear_tag(GUARD_TAG);
    fork
      begin
        tick(1 + shift);
        send(literal_token(random64(), 8, 1'b0), 0, GUARD_TAG);
        send(literal_token(random64(), 8, 1'b0), 0, GUARD_TAG);
        if (trailing)
          send_literal_bytes(96);
      end
      begin
        tick(delay);
        guard_pair(address, written, read_address, value, pair_edge);
      end
    join
    wait_sent();
    load_edge = tag_last_edge[GUARD_TAG] + 5;
    distance = read_slot(load_edge, core_high_edge) ? 1 : 2;
    store_edge = load_edge + distance;
    expect_armed = pair_edge <= store_edge;
    if (pair_edge <= load_edge)
      kind = GUARD_ARMED;
    else if (pair_edge < store_edge)
      kind = GUARD_LOADED;
    else if (pair_edge == store_edge)
      kind = GUARD_STORE;
    else if (pair_edge <= store_edge + 4)
      kind = GUARD_NEXT;
    else
      kind = GUARD_LATER;
    guard_classes[distance - 1][kind]++;
    guard_rounds++;
    if (trace)
      $display("TRACE %s: arm %0d, load %0d, store %0d, pair %0d", what, arm_edge, load_edge, store_edge, pair_edge);
    if (value[8] !== expect_armed)
      fail($sformatf("%s: ARM reads %0d at edge %0d, load at %0d, SRAM write at %0d", what, value[8], pair_edge,
                     load_edge, store_edge));
    if (variant == 1 && value[2:0] !== 3'(bank))
      fail($sformatf("%s: INJ_CTRL.BANK reads %0d while armed on bank %0d", what, value[2:0], bank));

    // the write took effect exactly when ARM read 0 at its edge
    guard_wait_disarmed(what);
    csr_read(address, readback);
    if ((readback & field) !== ((expect_armed ? held : written) & field))
      fail($sformatf("%s: register %h reads %h after a write of %h at edge %0d, SRAM write at %0d, expected %h", what,
                     address, readback & field, written, pair_edge, store_edge, (expect_armed ? held : written) & field));

    // a write issued after ARM read 0
    csr_write(address, after_zero);
    csr_read(address, readback);
    guard_writes_after_zero++;
    if ((readback & field) !== (after_zero & field))
      fail($sformatf("%s: write of %h after ARM read 0 was dropped, register %h reads %h", what, after_zero,
                     address, readback & field));

    // the stored word, read back from SRAM
    if (sb.inj_words.size() == 0 || sb.inj_words[sb.inj_words.size() - 1] != start / 4 + bank % 4) begin
      fail({what, ": scoreboard hit another word"});
      return;
    end
    word = sb.inj_words[sb.inj_words.size() - 1];
    send_literal_bytes(NEAR + 8 + random_range(0, 7));
    send(match_token(4, int'(q_offset - 4 * word), 1'b0));
    wait_idle();
    check_status(what);
    clear_status(4'hF);

    // after a failed round the next one starts from the block's counters
    if (errors + sb.errors != errors_before) begin
      csr_read(ADDR_CORR_COUNT, value);
      sb.corr_count = int'(value[15:0]);
      csr_read(ADDR_UNCORR_COUNT, value);
      sb.uncorr_count = int'(value[15:0]);
      sb.fp_valid = 1'b0;
    end
  endtask

  int guard_earliest[2][5];  // rounds with the write at the earliest edge after the arm, as guard_classes

  // The arm and one write to INJ_DATA, INJ_CHECK or INJ_CTRL are offered back
  // to back with BREADY high, so that the slave takes the write three control
  // cycles after the arm, the earliest it allows, together with a read of
  // ARM. The word of the bank is queued one control cycle before the arm,
  // which puts its load from 3 to 8 edges after the arm's edge.
  task automatic guard_earliest_round(input int variant, input int gap, input int bank);
    logic [11:0] address;
    logic [11:0] read_address;
    logic [31:0] data_mask;
    logic [6:0] check_mask;
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] after_zero;
    logic [31:0] field;
    logic [31:0] value;
    logic [31:0] readback;
    longint start;
    longint expected_arm;
    longint arm_edge;
    longint pair_edge;
    longint load_edge;
    longint store_edge;
    longint word;
    int distance;
    int kind;
    int bit_index;
    int waited;
    bit expect_armed;
    int errors_before;
    string what;
    what = $sformatf("injection guard at the earliest write: variant %0d gap %0d bank %0d", variant, gap, bank);
    errors_before = errors + sb.errors;
    bit_index = random_range(0, 5);
    case (variant)
      0: begin
        address = ADDR_INJ_DATA;
        read_address = ADDR_STATUS;
        field = 32'hFFFF_FFFF;
        data_mask = 32'h1 << bit_index;
        check_mask = 7'h0;
        held = data_mask;
        written = 32'h3 << bit_index;
        after_zero = 32'h100 << bit_index;
      end
      1: begin
        address = ADDR_INJ_CHECK;
        read_address = ADDR_INJ_CTRL;
        field = 32'h7F;
        data_mask = 32'h0;
        check_mask = 7'h1 << bit_index;
        held = 32'(check_mask);
        written = 32'h3 << bit_index;
        after_zero = 32'h0;
      end
      default: begin
        address = ADDR_INJ_CTRL;
        read_address = ADDR_STATUS;
        field = 32'h1FF;
        data_mask = 32'h3 << bit_index;
        check_mask = 7'h0;
        held = 32'(bank);
        written = 32'(bank ^ 1);
        after_zero = 32'(bank ^ 2);
      end
    endcase
    guard_position(bank);
    start = q_offset;
    csr_write(ADDR_INJ_DATA, data_mask);
    csr_write(ADDR_INJ_CHECK, {25'd0, check_mask});
    sb.arm(bank, data_mask, check_mask);

    // the word of the bank
    clear_tag(GUARD_TAG);
    host_sync();
    send(literal_token(random64(), 8, 1'b0), gap, GUARD_TAG);
    send(literal_token(random64(), 8, 1'b0), 0, GUARD_TAG);

    // the arm, then the write held valid behind it
    host_sync();
    expected_arm = control_edge + 4;
    csr_awvalid = 1'b1;
    csr_awaddr = ADDR_INJ_CTRL;
    csr_wvalid = 1'b1;
    csr_wdata = 32'h100 | 32'(bank);
    csr_wstrb = 4'hF;
    csr_bready = 1'b1;
    waited = 0;
    do begin
      host_sync();
      waited++;
    end while (!s_awready && waited < 8);
    arm_edge = write_take_edge;
    csr_awaddr = address;
    csr_wdata = written;
    fork
      csr_read(read_address, value);
      begin
        do begin
          host_sync();
          waited++;
        end while (!s_awready && waited < 16);
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        do begin
          host_sync();
          waited++;
        end while (!s_bvalid && waited < 24);
        csr_bready = 1'b0;
      end
    join
    pair_edge = write_take_edge;
    if (arm_edge != expected_arm)
      fail($sformatf("%s: arm taken at edge %0d, expected %0d", what, arm_edge, expected_arm));
    if (pair_edge != arm_edge + 6)
      fail($sformatf("%s: write taken at edge %0d, %0d edges after the arm, where the slave allows 6", what,
                     pair_edge, pair_edge - arm_edge));
    if (read_take_edge != pair_edge)
      fail($sformatf("%s: read of ARM taken at edge %0d, write at edge %0d", what, read_take_edge, pair_edge));

    // where the write met the injected word
    wait_sent();
    load_edge = tag_last_edge[GUARD_TAG] + 5;
    distance = read_slot(load_edge, core_high_edge) ? 1 : 2;
    store_edge = load_edge + distance;
    if (load_edge < arm_edge + 3)
      fail($sformatf("%s: word loaded at edge %0d, before the core took the arm of edge %0d", what, load_edge,
                     arm_edge));
    expect_armed = pair_edge <= store_edge;
    if (pair_edge <= load_edge)
      kind = GUARD_ARMED;
    else if (pair_edge < store_edge)
      kind = GUARD_LOADED;
    else if (pair_edge == store_edge)
      kind = GUARD_STORE;
    else
      kind = GUARD_NEXT;
    if (pair_edge == arm_edge + 6)
      guard_earliest[distance - 1][kind]++;
    if (trace)
      $display("TRACE %s: arm %0d, load %0d, store %0d, pair %0d", what, arm_edge, load_edge, store_edge, pair_edge);
    if (value[8] !== expect_armed)
      fail($sformatf("%s: ARM reads %0d at edge %0d, load at %0d, SRAM write at %0d", what, value[8], pair_edge,
                     load_edge, store_edge));
    if (variant == 1 && value[2:0] !== 3'(bank))
      fail($sformatf("%s: INJ_CTRL.BANK reads %0d while armed on bank %0d", what, value[2:0], bank));

    // the write took effect exactly when ARM read 0 at its edge
    guard_wait_disarmed(what);
    csr_read(address, readback);
    if ((readback & field) !== ((expect_armed ? held : written) & field))
      fail($sformatf("%s: register %h reads %h after a write of %h at edge %0d, SRAM write at %0d, expected %h", what,
                     address, readback & field, written, pair_edge, store_edge, (expect_armed ? held : written) & field));

    // a write issued after ARM read 0
    csr_write(address, after_zero);
    csr_read(address, readback);
    if ((readback & field) !== (after_zero & field))
      fail($sformatf("%s: write of %h after ARM read 0 was dropped, register %h reads %h", what, after_zero,
                     address, readback & field));

    // the stored word, read back from SRAM
    if (sb.inj_words.size() == 0 || sb.inj_words[sb.inj_words.size() - 1] != start / 4 + bank % 4) begin
      fail({what, ": scoreboard hit another word"});
      return;
    end
    word = sb.inj_words[sb.inj_words.size() - 1];
    send_literal_bytes(NEAR + 8 + random_range(0, 7));
    send(match_token(4, int'(q_offset - 4 * word), 1'b0));
    wait_idle();
    check_status(what);
    clear_status(4'hF);

    // after a failed round the next one starts from the block's counters
    if (errors + sb.errors != errors_before) begin
      csr_read(ADDR_CORR_COUNT, value);
      sb.corr_count = int'(value[15:0]);
      csr_read(ADDR_UNCORR_COUNT, value);
      sb.uncorr_count = int'(value[15:0]);
      sb.fp_valid = 1'b0;
    end
  endtask

  // A core reset released so that ctl_clk rises on the read slots (0) or on
  // the write slots (1)
  task automatic guard_align(input int alignment);
    longint request;
    new_stream();
    wait_idle();
    tick(1);
    request = cycle + 3;
    if (edge_parity(request + 4 - control_edge) != alignment)
      request++;
    core_reset_at(request, 4);
    wait_resets_done();
    if (edge_parity(core_high_edge - control_edge) != alignment)
      fail($sformatf("injection guard: core reset released at edge %0d, control edge %0d, not alignment %0d",
                     core_high_edge, control_edge, alignment));
  endtask

  // The core reset cancels the injection, so the register written in the
  // first cycle after it takes the value, and no later word is hit. A
  // negative offset arms with no traffic; otherwise the word of bank 2 is
  // completed and the reset pin falls offset edges later.
  task automatic core_reset_while_armed(input int offset);
    logic [31:0] value;
    longint origin;
    longint load_edge;
    longint store_edge;
    longint act_edge;
    string what;
    what = $sformatf("core reset while armed, offset %0d", offset);
    guard_position(2);
    arm_injection(2, 32'h0000_0300, 7'h0);
    origin = core_high_edge;
    clear_tag(GUARD_TAG);
    if (offset >= 0) begin
      send(literal_token(random64(), 8, 1'b0), 0, GUARD_TAG);
      send(literal_token(random64(), 8, 1'b0), 0, GUARD_TAG);
    end
    tick(1);
    core_reset_at(cycle + 2 + (offset < 0 ? 0 : offset), 4);
    send_literal_bytes(64);
    while (core_req_at >= 0 || !rst_n)
      @(posedge clk);

    // first cycle after the reset
    fork
      csr_write(ADDR_INJ_DATA, 32'h0000_0044);
      csr_read(ADDR_STATUS, value);
    join
    if (value[8])
      fail({what, ": ARM reads 1 after the core reset"});
    expect_csr(ADDR_INJ_DATA, 32'h0000_0044, 32'hFFFF_FFFF, {what, ": INJ_DATA written in the first cycle after it"});
    expect_csr(ADDR_INJ_CTRL, 32'h2, 32'h1FF, {what, ": INJ_CTRL"});
    wait_resets_done();
    check_first_token_after_core_reset(what);

    // where the reset met the injected word
    act_edge = core_low_edge + 2;
    if (tag_tokens[GUARD_TAG] < 2 || tag_last_edge[GUARD_TAG] + 5 >= act_edge)
      guard_resets[RESET_BEFORE]++;
    else begin
      load_edge = tag_last_edge[GUARD_TAG] + 5;
      store_edge = load_edge + (read_slot(load_edge, origin) ? 1 : 2);
      guard_resets[act_edge <= store_edge ? RESET_LOADED : RESET_AFTER]++;
    end

    // no word of the new stream is hit
    wait_idle();
    send_literal_bytes(NEAR + 8);
    send(match_token(64, int'(q_offset), 1'b0));
    wait_idle();
    check_status(what);
    clear_status(4'hF);
  endtask

  // The control reset clears BANK and the masks, and the core keeps the
  // injection: it hits bank 0 with zero masks, and ARM and the guard hold
  // until then.
  task automatic control_reset_while_armed();
    logic [31:0] value;
    longint start;
    string what;
    what = "control reset while armed";
    guard_position(0);
    start = q_offset;
    arm_injection(5, 32'h0000_0003, 7'h0);
    tick(1);
    ctl_reset_at(cycle + 2, 8);
    while (ctl_req_at >= 0 || !ctl_rst_n)
      @(posedge clk);

    // first cycle after the reset
    fork
      csr_write(ADDR_INJ_DATA, 32'h0000_0050);
      csr_read(ADDR_INJ_CTRL, value);
    join
    sb.ctl_reset();
    irq_enable_shadow = 4'h0;
    sb.inj_bank = 0;
    sb.inj_data = '0;
    sb.inj_check = '0;
    if (value[8:0] !== 9'h100)
      fail($sformatf("%s: INJ_CTRL reads %h in the first cycle after the reset, expected 100", what, value));
    expect_csr(ADDR_INJ_DATA, 32'h0, 32'hFFFF_FFFF, {what, ": INJ_DATA written in the first cycle after the reset"});
    expect_csr(ADDR_STATUS, 32'h100, 32'h10F, {what, ": STATUS"});
    csr_write(ADDR_INJ_CTRL, 32'h106);
    csr_write(ADDR_INJ_CHECK, 32'h3);
    expect_csr(ADDR_INJ_CTRL, 32'h100, 32'h1FF, {what, ": INJ_CTRL written while busy"});
    expect_csr(ADDR_INJ_CHECK, 32'h0, 32'h7F, {what, ": INJ_CHECK written while busy"});

    // the word of bank 0 is hit with zero masks
    send_literal_bytes(64);
    wait_idle();
    if (sb.inj_words.size() == 0 || sb.inj_words[sb.inj_words.size() - 1] != start / 4)
      fail({what, ": scoreboard hit another word"});
    expect_csr(ADDR_INJ_CTRL, 32'h0, 32'h1FF, {what, ": INJ_CTRL after bank 0 was written"});
    csr_write(ADDR_INJ_DATA, 32'h0000_0050);
    expect_csr(ADDR_INJ_DATA, 32'h0000_0050, 32'hFFFF_FFFF, {what, ": INJ_DATA written after ARM fell"});
    send_literal_bytes(NEAR + 8);
    send(match_token(64, int'(q_offset - start), 1'b0));
    wait_idle();
    check_status(what);
    clear_status(4'hF);
  endtask

  localparam int WINDOW_BEFORE = 0;  // the cleared registers reach the core before the load
  localparam int WINDOW_LOADED = 1;  // at the load, or after it and before the SRAM write
  localparam int WINDOW_STORE = 2;   // at the edge of the SRAM write
  localparam int WINDOW_AFTER = 3;

  int control_windows[2][4];  // by load-to-write distance less one, then by window
  int control_masked[4] = '{0, 0, 0, 0};  // by window, resets after which the word kept its masks

  // A control reset alone, at its minimum length, whose cleared registers
  // reach the core around the load of the injected word. The registers clear
  // at the third control edge at or after the fall of the pin, once the two
  // synchronizer stages have passed it on. A word loaded by then is stored
  // with the masks or clean, so its copy counts one corrected word or none.
  task automatic control_reset_while_loaded(input int delay, input int gap);
    logic [31:0] data_mask;
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint start;
    longint word;
    longint region;
    longint pin_edge;
    longint clear_edge;
    longint load_edge;
    longint store_edge;
    int bank;
    int distance;
    int window;
    bit pending;
    bit masked;
    int errors_before;
    string what;
    bank = random_range(1, 7);
    data_mask = 32'h1 << random_range(0, 31);
    what = $sformatf("control reset while loaded: delay %0d gap %0d bank %0d", delay, gap, bank);
    guard_position(bank);
    start = q_offset;
    word = start / 4 + bank % 4;
    clear_status(4'hF);
    arm_injection(bank, data_mask, 7'h0);

    // the word of the bank, and the reset
    clear_tag(GUARD_TAG);
    host_sync();
    send(literal_token(random64(), 8, 1'b0), gap, GUARD_TAG);
    send(literal_token(random64(), 8, 1'b0), 0, GUARD_TAG);
    pin_edge = cycle + 2 + delay;
    ctl_reset_at(pin_edge, 8);
    clear_edge = pin_edge + edge_parity(control_edge - pin_edge) + 4;
    while (ctl_req_at >= 0 || !ctl_rst_n)
      @(posedge clk);

    // first cycle after the reset
    fork
      csr_write(ADDR_INJ_DATA, 32'h0000_0060);
      csr_read(ADDR_STATUS, value);
    join
    sb.ctl_reset();

    // where the reset met the injected word
    if (tag_tokens[GUARD_TAG] != 2) begin
      fail({what, ": the word of the bank was not sent"});
      return;
    end
    load_edge = tag_last_edge[GUARD_TAG] + 5;
    distance = read_slot(load_edge, core_high_edge) ? 1 : 2;
    store_edge = load_edge + distance;
    if (clear_edge < load_edge)
      window = WINDOW_BEFORE;
    else if (clear_edge < store_edge)
      window = WINDOW_LOADED;
    else if (clear_edge == store_edge)
      window = WINDOW_STORE;
    else
      window = WINDOW_AFTER;
    control_windows[distance - 1][window]++;
    if (trace)
      $display("TRACE %s: load %0d, store %0d, registers cleared at %0d", what, load_edge, store_edge, clear_edge);

    // Cleared before the load, the injection moves to bank 0 with zero
    // masks. Bank 0's next word is in the same 16 bytes for banks 1 to 3, and
    // not yet sent for banks 4 to 7.
    pending = window == WINDOW_BEFORE && bank >= 4;
    if (value[8] !== pending)
      fail($sformatf("%s: ARM reads %0d in the first control cycle after the reset (load %0d, SRAM write %0d, registers cleared at %0d)",
                     what, value[8], load_edge, store_edge, clear_edge));
    expect_csr(ADDR_INJ_DATA, pending ? 32'h0 : 32'h0000_0060, 32'hFFFF_FFFF,
               {what, ": INJ_DATA written in the first control cycle after the reset"});
    expect_csr(ADDR_INJ_CTRL, pending ? 32'h100 : 32'h0, 32'h1FF, {what, ": INJ_CTRL after the reset"});
    expect_csr(ADDR_INJ_CHECK, 32'h0, 32'h7F, {what, ": INJ_CHECK after the reset"});

    // writes after ARM reads 0
    if (pending) begin
      send_literal_bytes(16);
      wait_idle();
    end
    guard_wait_disarmed(what);
    csr_write(ADDR_INJ_DATA, 32'h0000_0090);
    csr_write(ADDR_INJ_CHECK, 32'h5);
    expect_csr(ADDR_INJ_DATA, 32'h0000_0090, 32'hFFFF_FFFF, {what, ": INJ_DATA written after ARM read 0"});
    expect_csr(ADDR_INJ_CHECK, 32'h5, 32'h7F, {what, ": INJ_CHECK written after ARM read 0"});

    // the injected word alone, read back from SRAM
    if (sb.inj_words.size() == 0 || sb.inj_words[sb.inj_words.size() - 1] != word) begin
      fail({what, ": scoreboard hit another word"});
      return;
    end
    send_literal_bytes(NEAR + 8 + random_range(0, 7));
    pad_to(0);
    wait_idle();
    errors_before = errors + sb.errors;
    csr_read(ADDR_CORR_COUNT, count_before);
    send(match_token(4, int'(q_offset - 4 * word), 1'b0));
    wait_idle();
    if (errors + sb.errors != errors_before)
      fail($sformatf("%s: copy of the injected word failed (load %0d, SRAM write %0d, registers cleared at %0d)", what,
                     load_edge, store_edge, clear_edge));
    csr_read(ADDR_CORR_COUNT, count_after);
    masked = count_after[15:0] == count_before[15:0] + 16'd1;
    if (!masked && count_after[15:0] != count_before[15:0])
      fail($sformatf("%s: CORR_COUNT went from %0d to %0d on one word", what, count_before[15:0], count_after[15:0]));
    else if (window == WINDOW_BEFORE && masked)
      fail($sformatf("%s: word stored with the masks of the arm, where the registers were cleared at edge %0d before its load at %0d",
                     what, clear_edge, load_edge));
    else if (window == WINDOW_AFTER && !masked)
      fail($sformatf("%s: word stored clean, where its SRAM write at edge %0d came before the registers were cleared at %0d",
                     what, store_edge, clear_edge));
    if (masked)
      control_masked[window]++;

    // The scoreboard took the word as masked, so a clean word moves its
    // count and STATUS.CORR back.
    if (!masked) begin
      sb.sram[word % WINDOW_WORDS] ^= {7'h0, data_mask};
      sb.corr_count = int'(count_after[15:0]);
      sb.status[2] = 1'b0;
    end

    // no other word of the two 32-byte rounds around it is hit
    region = start - start % 32;
    send(match_token(64, int'(q_offset - region), 1'b0));
    wait_idle();
    csr_read(ADDR_CORR_COUNT, value);
    if (value[15:0] != 16'(sb.corr_count))
      fail($sformatf("%s: CORR_COUNT %0d after a copy of offsets %0d to %0d, expected %0d", what, value[15:0], region,
                     region + 63, sb.corr_count));
    check_status(what);
    clear_status(4'hF);
  endtask

  // A word that holds no byte of the stream is not written at its end, so an
  // injection on its bank stays busy until the next stream writes that bank.
  task automatic injection_at_stream_end(input int fill, input int group);
    int bank;
    string what;
    what = $sformatf("injection at a stream end, %0d bytes in the last 16-byte word of banks %0d to %0d", fill,
                     4 * group, 4 * group + 3);
    bank = 4 * group + (fill + 3) / 4;
    guard_position(4 * group);
    arm_injection(bank, 32'h1 << random_range(0, 31), 7'h0);
    send_literal_bytes(fill, 1'b1);
    wait_idle();
    expect_csr(ADDR_INJ_CTRL, 32'h100 | 32'(bank), 32'h1FF, {what, ": INJ_CTRL after the stream ended"});
    send_literal_bytes(32);
    wait_idle();
    expect_csr(ADDR_INJ_CTRL, 32'(bank), 32'h1FF, {what, ": INJ_CTRL after the next stream wrote the bank"});
    send_literal_bytes(NEAR + 8);
    send(match_token(32, int'(q_offset), 1'b0));
    wait_idle();
    check_status(what);
    clear_status(4'hF);
  endtask

  // Byte strobes of the injection registers, and an arm written with the ARM
  // byte alone, which keeps BANK
  task automatic injection_strobes();
    logic [31:0] value;
    string what;
    what = "injection strobes";
    csr_write(ADDR_INJ_CTRL, 32'h005);
    csr_write(ADDR_INJ_CTRL, 32'h003, 4'h2);
    expect_csr(ADDR_INJ_CTRL, 32'h005, 32'h1FF, {what, ": INJ_CTRL written with byte 1 alone"});
    csr_write(ADDR_INJ_CTRL, 32'h106, 4'h1);
    expect_csr(ADDR_INJ_CTRL, 32'h006, 32'h1FF, {what, ": INJ_CTRL with ARM set, written with byte 0 alone"});
    csr_write(ADDR_INJ_DATA, 32'h0);
    csr_write(ADDR_INJ_DATA, 32'hFFFF_FFFF, 4'h5);
    expect_csr(ADDR_INJ_DATA, 32'h00FF_00FF, 32'hFFFF_FFFF, {what, ": INJ_DATA written with bytes 0 and 2"});
    csr_write(ADDR_INJ_CHECK, 32'h0);
    csr_write(ADDR_INJ_CHECK, 32'h7F, 4'hE);
    expect_csr(ADDR_INJ_CHECK, 32'h0, 32'h7F, {what, ": INJ_CHECK written without byte 0"});

    guard_position(5);
    csr_write(ADDR_INJ_CTRL, 32'h005);
    csr_write(ADDR_INJ_DATA, 32'h0000_0200);
    csr_write(ADDR_INJ_CHECK, 32'h0);
    csr_write(ADDR_INJ_CTRL, 32'h102, 4'h2);
    sb.arm(5, 32'h0000_0200, 7'h0);
    expect_csr(ADDR_INJ_CTRL, 32'h105, 32'h1FF, {what, ": INJ_CTRL armed with byte 1 alone"});
    send_literal_bytes(16);
    wait_idle();
    expect_csr(ADDR_INJ_CTRL, 32'h005, 32'h1FF, {what, ": INJ_CTRL after bank 5 was written"});
    send_literal_bytes(NEAR + 8);
    send(match_token(16, NEAR + 24, 1'b0));
    wait_idle();
    check_status(what);
    clear_status(4'hF);
  endtask

  task automatic test_injection();
    logic [31:0] value;
    bit missed;
    initial_reset();
    csr_write(ADDR_IRQ_ENABLE, 32'hF);

    // ID of the metal revision
    csr_read(ADDR_ID, value);
    if (value !== 32'h4842_0002)
      fail($sformatf("ID: reads %h, expected 48420002", value));
    $display("check ID: reads %h", value);

    injection_strobes();
    $display("check injection strobes: done");
    for (int group = 0; group < 2; group++)
      for (int fill = 1; fill <= 12; fill++)
        injection_at_stream_end(fill, group);
    $display("check injection at a stream end: done");

    // each reset alone while an injection is armed
    control_reset_while_armed();
    $display("check control reset while armed: done");
    for (int offset = -1; offset < 13; offset++)
      core_reset_while_armed(offset);
    $display("check core reset while armed: %0d resets before the load, %0d while the word waited, %0d after the write",
             guard_resets[RESET_BEFORE], guard_resets[RESET_LOADED], guard_resets[RESET_AFTER]);
    if (guard_resets[RESET_BEFORE] == 0 || guard_resets[RESET_LOADED] == 0)
      fail("core reset while armed: no reset met the injected word before its load and while it waited");

    // writes against the injection, on both phases of ctl_clk to the slots
    for (int alignment = 0; alignment < 2; alignment++) begin
      guard_align(alignment);
      for (int shift = 0; shift < 2; shift++)
        for (int variant = 0; variant < 3; variant++)
          for (int delay = 0; delay < 16; delay++)
            for (int trailing = 0; trailing < 2; trailing++)
              guard_round(variant, shift, delay, trailing, random_range(0, 7));
    end
    $display("check injection guard: %0d rounds, ARM read at the arm %0d and one control cycle later %0d",
             guard_rounds, guard_arm_reads[0], guard_arm_reads[1]);
    for (int distance = 1; distance <= 2; distance++)
      $display("check injection guard: load to SRAM write %0d: armed %0d, loaded %0d, at the write %0d, next %0d, later %0d",
               distance, guard_classes[distance - 1][GUARD_ARMED], guard_classes[distance - 1][GUARD_LOADED],
               guard_classes[distance - 1][GUARD_STORE], guard_classes[distance - 1][GUARD_NEXT],
               guard_classes[distance - 1][GUARD_LATER]);
    $display("check injection guard: %0d writes issued after ARM read 0", guard_writes_after_zero);
    missed = guard_arm_reads[0] == 0 || guard_arm_reads[1] == 0;
    for (int kind = 0; kind < 5; kind++)
      missed |= guard_classes[1][kind] == 0 || kind != GUARD_LOADED && guard_classes[0][kind] == 0;
    if (missed)
      fail("injection guard: the sweep missed a case");

    // a control reset alone around the load of the injected word
    for (int alignment = 0; alignment < 2; alignment++) begin
      guard_align(alignment);
      for (int gap = 3; gap <= 4; gap++)
        for (int delay = 0; delay <= 10; delay++)
          control_reset_while_loaded(delay, gap);
    end
    for (int distance = 1; distance <= 2; distance++)
      $display("check control reset while loaded: load to SRAM write %0d: registers cleared before the load %0d, loaded %0d, at the write %0d, after %0d",
               distance, control_windows[distance - 1][WINDOW_BEFORE], control_windows[distance - 1][WINDOW_LOADED],
               control_windows[distance - 1][WINDOW_STORE], control_windows[distance - 1][WINDOW_AFTER]);
    $display("check control reset while loaded: word stored with its masks after %0d of %0d resets while loaded, %0d of %0d at the write",
             control_masked[WINDOW_LOADED], control_windows[0][WINDOW_LOADED] + control_windows[1][WINDOW_LOADED],
             control_masked[WINDOW_STORE], control_windows[0][WINDOW_STORE] + control_windows[1][WINDOW_STORE]);
    for (int distance = 1; distance <= 2; distance++)
      if (control_windows[distance - 1][WINDOW_LOADED] == 0)
        fail($sformatf("control reset while loaded: no reset reached the core between the load and the SRAM write at load-to-write distance %0d",
                       distance));

    // the earliest write after the arm
    for (int alignment = 0; alignment < 2; alignment++) begin
      guard_align(alignment);
      for (int variant = 0; variant < 3; variant++)
        for (int gap = 1; gap <= 6; gap++)
          guard_earliest_round(variant, gap, random_range(0, 7));
    end
    for (int distance = 1; distance <= 2; distance++)
      $display("check injection guard at the earliest write: load to SRAM write %0d: armed %0d, loaded %0d, at the write %0d, after it %0d",
               distance, guard_earliest[distance - 1][GUARD_ARMED], guard_earliest[distance - 1][GUARD_LOADED],
               guard_earliest[distance - 1][GUARD_STORE], guard_earliest[distance - 1][GUARD_NEXT]);
    for (int distance = 1; distance <= 2; distance++) begin
      int reached;
      reached = 0;
      for (int kind = 0; kind < 5; kind++)
        reached += guard_earliest[distance - 1][kind];
      if (reached == 0)
        fail($sformatf("injection guard: no write taken at the earliest edge after the arm at load-to-write distance %0d",
                       distance));
      else if (guard_earliest[distance - 1][GUARD_LOADED] + guard_earliest[distance - 1][GUARD_STORE] == 0)
        fail($sformatf("injection guard: no write at the earliest edge after the arm met a loaded word at load-to-write distance %0d",
                       distance));
    end
    send(end_token());
    wait_idle();
    check_status("injection");
  endtask

  // READ BEHIND A WAITING RESPONSE
  // csr_arvalid stays high for a second read while the first read's response is held off, so the
  // second read may be taken only at the second control edge after the first response completes.
  task automatic read_behind_waiting_response();
    int waited;
    csr_write(ADDR_INJ_DATA, 32'h5A5A_0F0F);
    for (int hold = 1; hold <= 3; hold++) begin
      host_sync();
      csr_arvalid = 1'b1;
      csr_araddr = ADDR_ID;
      csr_rready = 1'b0;
      waited = 0;
      do begin
        host_sync();
        waited++;
      end while (!s_arready && waited < 64);
      if (!s_arready)
        fail("first read not taken");
      csr_araddr = ADDR_INJ_DATA;

      for (int k = 0; k <= hold; k++) begin
        if (k == hold)
          csr_rready = 1'b1;
        host_sync();
        if (s_arready)
          fail($sformatf("second read taken %0d control cycles after the first, its response still waiting", k + 1));
        if (!s_rvalid || s_rdata !== ID_VALUE)
          fail($sformatf("first read response: rvalid %b rdata %h, expected the ID", s_rvalid, s_rdata));
      end
      csr_rready = 1'b0;

      host_sync();
      if (s_arready || s_rvalid)
        fail($sformatf("at the edge after the first response: arready %b rvalid %b", s_arready, s_rvalid));
      host_sync();
      if (!s_arready)
        fail("second read not taken at the second control edge after the first response");
      csr_arvalid = 1'b0;
      csr_araddr = 12'(random32());
      csr_rready = 1'b1;
      host_sync();
      if (!s_rvalid || s_rdata !== 32'h5A5A_0F0F)
        fail($sformatf("second read response: rvalid %b rdata %h, expected 5a5a0f0f", s_rvalid, s_rdata));
      csr_rready = 1'b0;
    end
    csr_write(ADDR_INJ_DATA, 32'h0);
  endtask

  // CONTROL CLOCK REALIGNED
  // ctl_phase keeps its level for one more core cycle, low and then high, which moves ctl_clk to
  // the other core edges. The host model follows the divider rule, so the register accesses and
  // the control clock check find a block whose ctl_clk does not follow.
  task automatic control_clock_realign();
    for (int level = 0; level < 2; level++) begin
      do
        @(posedge clk);
      while (ctl_phase !== 1'(level));
      phase_hold = 1;
      tick(4);
      expect_csr(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("ID after ctl_phase held %0d", level));
      csr_write(ADDR_INJ_DATA, 32'h0000_0100 << level);
      expect_csr(ADDR_INJ_DATA, 32'h0000_0100 << level, 32'hFFFF_FFFF,
                 $sformatf("INJ_DATA after ctl_phase held %0d", level));
      send_literal_bytes(random_range(1, 8));
      send(literal_token(random64(), 9, 1'b0));
      wait_idle();
      check_status($sformatf("POISON after ctl_phase held %0d", level));
      clear_status(4'hF);
    end
    csr_write(ADDR_INJ_DATA, 32'h0);
    send(end_token());
    wait_idle();
  endtask

  // IRQ THROUGH A CONTROL RESET
  // irq is high with STATUS.PROTO and STATUS.POISON enabled when each control reset asserts
  task automatic irq_through_control_reset();
    int checks;
    csr_write(ADDR_IRQ_ENABLE, 32'hF);
    for (int shift = 0; shift < 4; shift++) begin
      send_literal_bytes(random_range(1, 8));
      send(literal_token(random64(), 9, 1'b0));
      wait_idle();
      host_sync();
      host_sync();
      check_status($sformatf("events before control reset %0d", shift));
      if (!s_irq)
        fail("irq low with enabled STATUS bits set");
      checks = irq_reset_checks;
      tick(shift);
      ctl_reset_at(cycle + 2, 8);
      wait_resets_done();
      sb.ctl_reset();
      if (irq_reset_checks != checks + 1)
        fail($sformatf("control reset %0d: irq not judged low after being high", shift));
      csr_write(ADDR_IRQ_ENABLE, 32'hF);
    end
    csr_write(ADDR_IRQ_ENABLE, 32'h0);
    send(end_token());
    wait_idle();
    clear_status(4'hF);
  endtask

  // MAIN
  bit started = 1'b0;
  int run_seed = 1;

  task automatic end_run();
    $display("%0d tokens, %0d beats, %0d bytes, %0d cycles", tokens_taken, beats_seen, bytes_seen, cycle);
    finish_run();
  endtask

  // Each run has its own process, which keeps the simulator's code for each small
  initial begin
    wait (started);
    if (test_name == "literals") begin
      test_literals();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "copies") begin
      max_cycles = 60000;
      test_copies();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      max_cycles = 400000;
      test_errors();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "host") begin
      test_host();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lz4like") begin
      test_lz4like();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random(run_seed);
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "injection") begin
      max_cycles = 400000;
      test_injection();
      end_run();
    end
  end

  initial begin
    int seed;
    bit known;
    sb = new(NEAR, "scoreboard");
    for (int i = 0; i < 64; i++)
      clear_tag(i);
    for (int i = 0; i < 16; i++)
      latency_histogram[i] = 0;
    seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    sb.trace = trace;
    prng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (prng == 0)
      prng = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      test_name = "none";
      fail("no test selected");
      finish_run();
    end
    $display("test %s seed %0d NEAR_BYTES %0d period %0.4f ns", test_name, seed, NEAR, period_ns);
    known = test_name inside {"literals", "copies", "errors", "backpressure", "resets", "host", "lz4like", "random",
                              "latency", "workload", "injection"};
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_seed = seed;
    started = 1'b1;
  end

endmodule
