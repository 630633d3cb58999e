// SECDED-protected history buffer and copy engine of one LZ decompression engine.
module mataro_hb #(
  parameter int NEAR_BYTES = hb_pkg::NEAR_BYTES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         ctl_phase,

  input  logic         tok_valid,
  input  logic [103:0] tok_data,
  output logic         tok_ready,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic [15:0]  out_tuser,
  output logic         out_tlast,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic ctl_clk;
  logic core_rst_n;
  logic ctl_rst_sync_n;

  hb_clk_div u_clk_div (
    .clk       (clk),
    .ctl_phase (ctl_phase),
    .scan_en   (scan_en),
    .ctl_clk   (ctl_clk)
  );

  hb_rst_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  hb_rst_sync u_ctl_rst (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .rst_n_out (ctl_rst_sync_n)
  );

  // TOKEN INPUT
  logic                          token_valid;
  logic [hb_pkg::TOKEN_BITS-1:0] token;
  logic                          take;

  hb_tok_in u_tok_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .tok_ready   (tok_ready),
    .take        (take),
    .token_valid (token_valid),
    .token       (token)
  );

  // COPY SEQUENCER
  logic [2:0]       base_seq;
  logic             retiring;
  logic             end_busy;
  logic             read_edge;
  logic [7:0]       bank_read;
  logic [7:0][10:0] bank_row;
  logic             match_valid;
  logic             match_far;
  logic             match_near;
  logic [3:0]       match_start;
  logic [4:0]       match_count;
  logic             match_last;
  logic [1:0]       match_word;
  logic [3:0]       match_slot;
  logic [4:0]       match_rotate;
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
  logic             protocol_error;

  hb_copy_seq #(
    .NEAR_BYTES (NEAR_BYTES)
  ) u_copy_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .token_valid    (token_valid),
    .token          (token),
    .take           (take),
    .base_seq       (base_seq),
    .retiring       (retiring),
    .end_busy       (end_busy),
    .read_edge      (read_edge),
    .bank_read      (bank_read),
    .bank_row       (bank_row),
    .match_valid    (match_valid),
    .match_far      (match_far),
    .match_near     (match_near),
    .match_start    (match_start),
    .match_count    (match_count),
    .match_last     (match_last),
    .match_word     (match_word),
    .match_slot     (match_slot),
    .match_rotate   (match_rotate),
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
    .protocol_error (protocol_error)
  );

  // BANKS
  logic [7:0]       bank_write;
  logic [7:0][10:0] bank_write_row;
  logic [7:0]       bank_load;
  logic [7:0][31:0] bank_load_data;
  logic [7:0]       bank_load_poison;
  logic [7:0]       inj_hit;
  logic [31:0]      inj_data;
  logic [6:0]       inj_check;
  logic [7:0][31:0] bank_data;
  logic [7:0]       bank_poison;
  logic [7:0]       bank_corrected;
  logic [7:0]       bank_uncorrectable;
  logic [7:0]       bank_pending;
  logic [7:0]       bank_injected;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    hb_bank u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .read          (bank_read[b]),
      .read_row      (bank_row[b]),
      .write         (bank_write[b]),
      .write_row     (bank_write_row[b]),
      .load          (bank_load[b]),
      .load_data     (bank_load_data[b]),
      .load_poison   (bank_load_poison[b]),
      .inject        (inj_hit[b]),
      .inject_data   (inj_data),
      .inject_check  (inj_check),
      .read_data     (bank_data[b]),
      .read_poison   (bank_poison[b]),
      .corrected     (bank_corrected[b]),
      .uncorrectable (bank_uncorrectable[b]),
      .injected      (bank_injected[b])
    );
  end

  // ALIGN AND NEAR BUFFER
  logic [15:0][7:0] bank_lanes;
  logic [15:0]      bank_lanes_poison;
  logic [15:0][7:0] near_lanes;
  logic [15:0]      near_lanes_poison;
  logic [3:0]       near_select_start;
  logic [7:0]       near_select_dist;
  logic [3:0]       near_select_slot;
  logic [15:0]      near_match_first;
  logic [15:0]      near_match_second;
  logic [3:0]       near_match_slot;
  logic [15:0][7:0] near_match_data;
  logic [15:0]      near_match_poison;
  logic [15:0]      near_literal_first;
  logic [15:0]      near_literal_second;
  logic [3:0]       near_literal_slot;
  logic [15:0][7:0] near_literal_data;
  logic [15:0]      near_literal_poison;

  hb_align u_align (
    .clk         (clk),
    .rotate      (match_rotate),
    .start       (match_start),
    .bank_data   (bank_data),
    .bank_poison (bank_poison),
    .lane_data   (bank_lanes),
    .lane_poison (bank_lanes_poison)
  );

  hb_near_buf #(
    .NEAR_BYTES (NEAR_BYTES)
  ) u_near_buf (
    .clk            (clk),
    .select_start   (near_select_start),
    .select_dist    (near_select_dist),
    .select_slot    (near_select_slot),
    .read_data      (near_lanes),
    .read_poison    (near_lanes_poison),
    .match_first    (near_match_first),
    .match_second   (near_match_second),
    .match_slot     (near_match_slot),
    .match_data     (near_match_data),
    .match_poison   (near_match_poison),
    .literal_first  (near_literal_first),
    .literal_second (near_literal_second),
    .literal_slot   (near_literal_slot),
    .literal_data   (near_literal_data),
    .literal_poison (near_literal_poison)
  );

  // STAGING REGISTER
  logic         room;
  logic         push;
  logic [127:0] push_data;
  logic [15:0]  push_keep;
  logic [15:0]  push_user;
  logic         push_last;
  logic         poison_event;
  logic [63:0]  poison_offset;

  hb_stage u_stage (
    .clk                 (clk),
    .rst_n               (core_rst_n),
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
    .bank_poison         (bank_lanes_poison),
    .near_lanes          (near_lanes),
    .near_poison         (near_lanes_poison),
    .near_select_start   (near_select_start),
    .near_select_dist    (near_select_dist),
    .near_select_slot    (near_select_slot),
    .base_seq            (base_seq),
    .retiring            (retiring),
    .end_busy            (end_busy),
    .near_match_first    (near_match_first),
    .near_match_second   (near_match_second),
    .near_match_slot     (near_match_slot),
    .near_match_data     (near_match_data),
    .near_match_poison   (near_match_poison),
    .near_literal_first  (near_literal_first),
    .near_literal_second (near_literal_second),
    .near_literal_slot   (near_literal_slot),
    .near_literal_data   (near_literal_data),
    .near_literal_poison (near_literal_poison),
    .bank_write          (bank_write),
    .bank_write_row      (bank_write_row),
    .bank_load           (bank_load),
    .bank_load_data      (bank_load_data),
    .bank_load_poison    (bank_load_poison),
    .bank_pending        (bank_pending),
    .room                (room),
    .push                (push),
    .push_data           (push_data),
    .push_keep           (push_keep),
    .push_user           (push_user),
    .push_last           (push_last),
    .poison_event        (poison_event),
    .poison_offset       (poison_offset)
  );

  // OUTPUT
  hb_out u_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (push),
    .push_data  (push_data),
    .push_keep  (push_keep),
    .push_user  (push_user),
    .push_last  (push_last),
    .room       (room),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast)
  );

  // ERROR EVENTS AND COUNTERS
  logic [3:0]  event_pulse;
  logic [3:0]  event_ack;
  logic [3:0]  event_pending;
  logic [63:0] pending_offset;
  logic [15:0] corr_count;
  logic [15:0] uncorr_count;
  logic [15:0] proto_count;
  logic        inj_fire;
  logic [2:0]  inj_bank;
  logic        inj_busy;

  assign event_pulse = {|bank_uncorrectable, |bank_corrected, protocol_error, poison_event};

  hb_evt_xfer u_evt_xfer (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_sync_n),
    .event_pulse    (event_pulse),
    .poison_offset  (poison_offset),
    .event_ack      (event_ack),
    .event_pending  (event_pending),
    .pending_offset (pending_offset)
  );

  hb_err_count u_err_count (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .corrected      (bank_corrected),
    .uncorrectable  (bank_uncorrectable),
    .protocol_error (protocol_error),
    .corr_count     (corr_count),
    .uncorr_count   (uncorr_count),
    .proto_count    (proto_count)
  );

  hb_inj_ctl u_inj_ctl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .inj_fire   (inj_fire),
    .inj_bank   (inj_bank),
    .bank_write    (bank_load),
    .bank_pending  (bank_pending),
    .bank_injected (bank_injected),
    .inj_busy      (inj_busy),
    .inj_hit       (inj_hit)
  );

  // CONTROL REGISTERS
  hb_csr u_csr (
    .clk            (ctl_clk),
    .rst_n          (ctl_rst_sync_n),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .event_pending  (event_pending),
    .pending_offset (pending_offset),
    .corr_count     (corr_count),
    .uncorr_count   (uncorr_count),
    .proto_count    (proto_count),
    .inj_busy       (inj_busy),
    .event_ack      (event_ack),
    .inj_fire       (inj_fire),
    .inj_bank       (inj_bank),
    .inj_data       (inj_data),
    .inj_check      (inj_check),
    .irq            (irq)
  );

endmodule
