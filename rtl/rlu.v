// Epinal-RLU replication and commit unit
module rlu #(
  parameter CATCHUP_CONTEXTS = 8
) (
  input  wire         core_clk,
  input  wire         cfg_clk,
  input  wire         core_rst_n,
  input  wire         cfg_rst_n,

  input  wire [255:0] in_tdata,
  input  wire         in_tvalid,
  input  wire         in_tlast,
  output wire         in_tready,

  output wire         live_valid,
  output wire         live_last,
  output wire [5:0]   live_mask,
  output wire [255:0] live_data,

  output wire         rtx_valid,
  output wire         rtx_last,
  output wire [2:0]   rtx_replica,
  output wire [255:0] rtx_data,
  input  wire         rtx_ready,

  input  wire         ack0_valid,
  input  wire [127:0] ack0_data,
  output wire         ack0_ready,
  input  wire         ack1_valid,
  input  wire [127:0] ack1_data,
  output wire         ack1_ready,
  input  wire         ack2_valid,
  input  wire [127:0] ack2_data,
  output wire         ack2_ready,
  input  wire         ack3_valid,
  input  wire [127:0] ack3_data,
  output wire         ack3_ready,
  input  wire         ack4_valid,
  input  wire [127:0] ack4_data,
  output wire         ack4_ready,
  input  wire         ack5_valid,
  input  wire [127:0] ack5_data,
  output wire         ack5_ready,

  input  wire [79:0]  ptp_time,

  output wire         cmt_valid,
  output wire [127:0] cmt_data,
  input  wire         cmt_ready,

  input  wire [11:0]  axil_awaddr,
  input  wire         axil_awvalid,
  output wire         axil_awready,
  input  wire [31:0]  axil_wdata,
  input  wire [3:0]   axil_wstrb,
  input  wire         axil_wvalid,
  output wire         axil_wready,
  output wire [1:0]   axil_bresp,
  output wire         axil_bvalid,
  input  wire         axil_bready,
  input  wire [11:0]  axil_araddr,
  input  wire         axil_arvalid,
  output wire         axil_arready,
  output wire [31:0]  axil_rdata,
  output wire [1:0]   axil_rresp,
  output wire         axil_rvalid,
  input  wire         axil_rready,
  output wire         irq,

  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // reset leaves
  localparam LEAF_INGRESS = 0;
  localparam LEAF_LIVE    = 1;
  localparam LEAF_REGS    = 2;
  localparam LEAF_ACK     = 3;
  localparam LEAF_BITMAP  = 4;
  localparam LEAF_QUORUM  = 5;
  localparam LEAF_COMMIT  = 6;
  localparam LEAF_CATCHUP = 7;

  wire [7:0] core_reset;
  wire       core_reset_ahead;
  wire       cfg_reset;

  rlu_reset_tree #(
    .CORE_LEAVES (8)
  ) u_reset_tree (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .core_reset       (core_reset),
    .core_reset_ahead (core_reset_ahead),
    .cfg_reset        (cfg_reset)
  );

  // configuration and status
  wire         enable;
  wire         seed;
  wire [47:0]  start_seq;
  wire [5:0]   replica_en;
  wire [2:0]   quorum;

  wire [47:0]  next_seq;
  wire [47:0]  log_end_next;
  wire         log_full;
  wire [47:0]  base;
  wire [47:0]  base_next;
  wire [47:0]  commit_seq;
  wire [287:0] frontier;
  wire [15:0]  context_busy;
  wire [5:0]   gap_parked;
  wire         quorum_invalid;
  wire [79:0]  ptp_time_sample;

  wire         event_framing;
  wire         event_seq_gap;
  wire         event_ack_ahead;
  wire         event_gap_invalid;
  wire         event_ack_kind;
  wire         event_quorum_invalid;
  wire         count_record;
  wire         count_commit;
  wire         count_rtx;

  // ingress
  wire         beat_valid;
  wire         beat_second;
  wire [255:0] beat_data;
  wire [3:0]   beat_bank;
  wire [1:0]   beat_header;
  wire [8:1]   beat_seq;
  wire [3:0]   next_bank_busy;
  wire [1:0]   next_header_busy;

  rlu_ingress u_ingress (
    .clk              (core_clk),
    .reset            (core_reset[LEAF_INGRESS]),
    .enable           (enable),
    .seed             (seed),
    .start_seq        (start_seq),
    .base             (base[9:0]),
    .in_tdata         (in_tdata),
    .in_tvalid        (in_tvalid),
    .in_tlast         (in_tlast),
    .in_tready        (in_tready),
    .beat_valid       (beat_valid),
    .beat_second      (beat_second),
    .beat_data        (beat_data),
    .beat_bank        (beat_bank),
    .beat_header      (beat_header),
    .beat_seq         (beat_seq),
    .next_bank_busy   (next_bank_busy),
    .next_header_busy (next_header_busy),
    .next_seq         (next_seq),
    .log_end_next     (log_end_next),
    .log_full         (log_full),
    .event_framing    (event_framing),
    .event_seq_gap    (event_seq_gap),
    .count_record     (count_record)
  );

  // log
  wire         catchup_read_valid;
  wire [1:0]   catchup_read_bank;
  wire [7:0]   catchup_read_addr;
  wire [3:0]   catchup_bank_busy;
  wire [255:0] catchup_read_data;
  wire         header_read_valid;
  wire         header_read_bank;
  wire [7:0]   header_read_addr;
  wire [1:0]   header_bank_busy;
  wire [63:0]  header_read_data;

  rlu_log u_log (
    .clk                (core_clk),
    .write_bank         (beat_bank),
    .write_header       (beat_header),
    .write_second       (beat_second),
    .write_seq          (beat_seq),
    .write_data         (beat_data),
    .next_bank_busy     (next_bank_busy),
    .next_header_busy   (next_header_busy),
    .catchup_read_valid (catchup_read_valid),
    .catchup_read_bank  (catchup_read_bank),
    .catchup_read_addr  (catchup_read_addr),
    .catchup_bank_busy  (catchup_bank_busy),
    .catchup_read_data  (catchup_read_data),
    .header_read_valid  (header_read_valid),
    .header_read_bank   (header_read_bank),
    .header_read_addr   (header_read_addr),
    .header_bank_busy   (header_bank_busy),
    .header_read_data   (header_read_data)
  );

  // live multicast
  rlu_live u_live (
    .clk         (core_clk),
    .reset       (core_reset[LEAF_LIVE]),
    .replica_en  (replica_en),
    .beat_valid  (beat_valid),
    .beat_second (beat_second),
    .beat_data   (beat_data),
    .live_valid  (live_valid),
    .live_last   (live_last),
    .live_mask   (live_mask),
    .live_data   (live_data)
  );

  // register file and its front end
  wire         request;
  wire         request_write;
  wire [11:2]  request_addr;
  wire [31:0]  request_wdata;
  wire [3:0]   request_wstrb;
  wire         done;
  wire         response_error;
  wire [31:0]  read_data;
  wire         irq_level;

  rlu_regs #(
    .CATCHUP_CONTEXTS (CATCHUP_CONTEXTS)
  ) u_regs (
    .clk                  (core_clk),
    .reset                (core_reset[LEAF_REGS]),
    .scan_en              (scan_en),
    .request              (request),
    .request_write        (request_write),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .request_wstrb        (request_wstrb),
    .done                 (done),
    .response_error       (response_error),
    .read_data            (read_data),
    .irq_level            (irq_level),
    .enable               (enable),
    .seed                 (seed),
    .start_seq            (start_seq),
    .replica_en           (replica_en),
    .quorum               (quorum),
    .next_seq             (next_seq),
    .log_full             (log_full),
    .base                 (base),
    .commit_seq           (commit_seq),
    .frontier             (frontier),
    .context_busy         (context_busy),
    .gap_parked           (gap_parked),
    .quorum_invalid       (quorum_invalid),
    .ptp_time_sample      (ptp_time_sample),
    .event_framing        (event_framing),
    .event_seq_gap        (event_seq_gap),
    .event_ack_ahead      (event_ack_ahead),
    .event_gap_invalid    (event_gap_invalid),
    .event_ack_kind       (event_ack_kind),
    .event_quorum_invalid (event_quorum_invalid),
    .count_record         (count_record),
    .count_commit         (count_commit),
    .count_rtx            (count_rtx)
  );

  // The front end holds its readies low over every core cycle in which the register file is in reset.
  rlu_axil u_axil (
    .clk              (cfg_clk),
    .reset            (cfg_reset),
    .core_reset_ahead (core_reset_ahead),
    .axil_awaddr      (axil_awaddr[11:2]),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr[11:2]),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .irq              (irq),
    .request          (request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .done             (done),
    .response_error   (response_error),
    .read_data        (read_data),
    .irq_level        (irq_level)
  );

  // acks and frontier lanes
  wire [5:0]   lane_enabled;
  wire [5:0]   word_valid;
  wire [5:0]   word_full;
  wire [17:0]  frontier_word;
  wire [5:0]   flag_clear;
  wire [5:0]   flag_set;
  wire [17:0]  flag_word;
  wire [5:0]   flag_full;
  wire         issue_valid;
  wire [2:0]   issue_replica;
  wire         issue_merge;
  wire [2:0]   issue_word;
  wire [5:0]   issue_position;
  wire [63:0]  issue_bits;
  wire [5:0]   job_done;
  wire         merge_leave;
  wire [5:0]   merge_position;
  wire         gap_window;
  wire [5:0]   gap_parking;
  wire [59:0]  parked_first;
  wire         context_free;
  wire         context_spare;
  wire         grant_valid;
  wire [2:0]   grant_replica;
  wire [9:0]   grant_first;
  wire [9:0]   grant_count;

  rlu_ack u_ack (
    .clk               (core_clk),
    .reset             (core_reset[LEAF_ACK]),
    .scan_en           (scan_en),
    .enable            (enable),
    .seed              (seed),
    .start_seq         (start_seq),
    .replica_en        (replica_en),
    .log_end_next      (log_end_next),
    .base_next         (base_next),
    .base              (base),
    .commit_seq        (commit_seq),
    .ack0_valid        (ack0_valid),
    .ack0_data         (ack0_data),
    .ack0_ready        (ack0_ready),
    .ack1_valid        (ack1_valid),
    .ack1_data         (ack1_data),
    .ack1_ready        (ack1_ready),
    .ack2_valid        (ack2_valid),
    .ack2_data         (ack2_data),
    .ack2_ready        (ack2_ready),
    .ack3_valid        (ack3_valid),
    .ack3_data         (ack3_data),
    .ack3_ready        (ack3_ready),
    .ack4_valid        (ack4_valid),
    .ack4_data         (ack4_data),
    .ack4_ready        (ack4_ready),
    .ack5_valid        (ack5_valid),
    .ack5_data         (ack5_data),
    .ack5_ready        (ack5_ready),
    .frontier          (frontier),
    .lane_enabled      (lane_enabled),
    .word_valid        (word_valid),
    .word_full         (word_full),
    .frontier_word     (frontier_word),
    .flag_clear        (flag_clear),
    .flag_set          (flag_set),
    .flag_word         (flag_word),
    .flag_full         (flag_full),
    .issue_valid       (issue_valid),
    .issue_replica     (issue_replica),
    .issue_merge       (issue_merge),
    .issue_word        (issue_word),
    .issue_position    (issue_position),
    .issue_bits        (issue_bits),
    .job_done        (job_done),
    .merge_leave       (merge_leave),
    .merge_position    (merge_position),
    .gap_window        (gap_window),
    .gap_parking       (gap_parking),
    .gap_parked        (gap_parked),
    .parked_first      (parked_first),
    .context_free      (context_free),
    .context_spare     (context_spare),
    .grant_valid       (grant_valid),
    .grant_replica     (grant_replica),
    .grant_first       (grant_first),
    .grant_count       (grant_count),
    .event_ack_ahead   (event_ack_ahead),
    .event_gap_invalid (event_gap_invalid),
    .event_ack_kind    (event_ack_kind)
  );

  // ack bitmaps
  wire        bitmap_write_enable;
  wire [5:0]  bitmap_write_addr;
  wire [63:0] bitmap_write_data;
  wire [63:0] bitmap_write_mask;
  wire        bitmap_read_enable;
  wire [5:0]  bitmap_read_addr;
  wire [63:0] bitmap_read_data;

  rlu_bitmap u_bitmap (
    .clk                 (core_clk),
    .reset               (core_reset[LEAF_BITMAP]),
    .enable              (enable),
    .seed                (seed),
    .lane_enabled        (lane_enabled),
    .frontier_word       (frontier_word),
    .word_valid          (word_valid),
    .word_full           (word_full),
    .flag_clear          (flag_clear),
    .flag_set            (flag_set),
    .flag_word           (flag_word),
    .flag_full           (flag_full),
    .issue_valid         (issue_valid),
    .issue_replica       (issue_replica),
    .issue_merge         (issue_merge),
    .issue_word          (issue_word),
    .issue_position      (issue_position),
    .issue_bits          (issue_bits),
    .job_done          (job_done),
    .merge_leave         (merge_leave),
    .merge_position      (merge_position),
    .bitmap_write_enable (bitmap_write_enable),
    .bitmap_write_addr   (bitmap_write_addr),
    .bitmap_write_data   (bitmap_write_data),
    .bitmap_write_mask   (bitmap_write_mask),
    .bitmap_read_enable  (bitmap_read_enable),
    .bitmap_read_addr    (bitmap_read_addr),
    .bitmap_read_data    (bitmap_read_data)
  );

  rlu_sram_bitmap u_ack_bitmap (
    .clk          (core_clk),
    .write_enable (bitmap_write_enable),
    .write_addr   (bitmap_write_addr),
    .write_data   (bitmap_write_data),
    .write_mask   (bitmap_write_mask),
    .read_enable  (bitmap_read_enable),
    .read_addr    (bitmap_read_addr),
    .read_data    (bitmap_read_data)
  );

  // quorum and log base
  wire [10:0]                    commit_point;
  wire                           commit_open;
  wire [10*CATCHUP_CONTEXTS-1:0] context_point;
  wire [CATCHUP_CONTEXTS-1:0]    context_base;

  rlu_quorum #(
    .CATCHUP_CONTEXTS (CATCHUP_CONTEXTS)
  ) u_quorum (
    .clk                  (core_clk),
    .reset                (core_reset[LEAF_QUORUM]),
    .enable               (enable),
    .seed                 (seed),
    .start_seq            (start_seq),
    .quorum               (quorum),
    .lane_enabled         (lane_enabled),
    .frontier             (frontier),
    .commit_seq           (commit_seq[9:0]),
    .gap_parked           (gap_parked),
    .parked_first         (parked_first),
    .grant_valid          (grant_valid),
    .grant_first          (grant_first),
    .gap_parking          (gap_parking),
    .context_busy         (context_base),
    .context_point        (context_point),
    .base                 (base),
    .base_next            (base_next),
    .gap_window           (gap_window),
    .commit_point         (commit_point),
    .commit_open          (commit_open),
    .quorum_invalid       (quorum_invalid),
    .event_quorum_invalid (event_quorum_invalid)
  );

  // commit output
  rlu_commit u_commit (
    .clk               (core_clk),
    .reset             (core_reset[LEAF_COMMIT]),
    .enable            (enable),
    .seed              (seed),
    .start_seq         (start_seq),
    .commit_point      (commit_point),
    .commit_open       (commit_open),
    .ptp_time          (ptp_time),
    .ptp_time_sample   (ptp_time_sample),
    .header_read_valid (header_read_valid),
    .header_read_bank  (header_read_bank),
    .header_read_addr  (header_read_addr),
    .header_bank_busy  (header_bank_busy),
    .header_read_data  (header_read_data),
    .cmt_valid         (cmt_valid),
    .cmt_data          (cmt_data),
    .cmt_ready         (cmt_ready),
    .commit_seq        (commit_seq),
    .count_commit      (count_commit)
  );

  // catch-up replay
  rlu_catchup #(
    .CATCHUP_CONTEXTS (CATCHUP_CONTEXTS)
  ) u_catchup (
    .clk                (core_clk),
    .reset              (core_reset[LEAF_CATCHUP]),
    .scan_en            (scan_en),
    .enable             (enable),
    .lane_enabled       (lane_enabled),
    .grant_valid        (grant_valid),
    .grant_replica      (grant_replica),
    .grant_first        (grant_first),
    .grant_count        (grant_count),
    .context_free       (context_free),
    .context_spare      (context_spare),
    .catchup_read_valid (catchup_read_valid),
    .catchup_read_bank  (catchup_read_bank),
    .catchup_read_addr  (catchup_read_addr),
    .catchup_bank_busy  (catchup_bank_busy),
    .catchup_read_data  (catchup_read_data),
    .rtx_valid          (rtx_valid),
    .rtx_last           (rtx_last),
    .rtx_replica        (rtx_replica),
    .rtx_data           (rtx_data),
    .rtx_ready          (rtx_ready),
    .context_busy       (context_busy),
    .context_base       (context_base),
    .context_point      (context_point),
    .count_rtx          (count_rtx)
  );

endmodule
