// Six ack lanes, the round-robin issue of bitmap jobs and the grant of parked gap requests.
// Every lane takes one ack per cycle, so six acks arriving together are applied together. Bitmap
// jobs share one pipeline and are issued one per cycle in round-robin order. A parked gap request
// is granted, also in round-robin order, while a catch-up context is free that no earlier grant
// has claimed.
module rlu_ack (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         enable,
  input  wire         seed,
  input  wire [47:0]  start_seq,
  input  wire [5:0]   replica_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [47:0]  log_end_next,
  input  wire [47:0]  base_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [47:0]  base,
  input  wire [47:0]  commit_seq,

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

  output wire [287:0] frontier,
  output wire [5:0]   lane_enabled,

  // bitmap pipeline
  input  wire [5:0]   word_valid,
  input  wire [5:0]   word_full,
  output wire [17:0]  frontier_word,
  output wire [5:0]   flag_clear,
  output wire [5:0]   flag_set,
  output wire [17:0]  flag_word,
  output wire [5:0]   flag_full,
  output wire         issue_valid,
  output wire [2:0]   issue_replica,
  output wire         issue_merge,
  output wire [2:0]   issue_word,
  output wire [5:0]   issue_position,
  output wire [63:0]  issue_bits,
  input  wire [5:0]   job_done,
  input  wire         merge_leave,
  input  wire [5:0]   merge_position,

  // gap requests
  input  wire         gap_window,
  output reg  [5:0]   gap_parking,
  output wire [5:0]   gap_parked,
  output wire [59:0]  parked_first,
  input  wire         context_free,
  input  wire         context_spare,
  output reg          grant_valid,
  output reg  [2:0]   grant_replica,
  output reg  [9:0]   grant_first,
  output reg  [9:0]   grant_count,

  output reg          event_ack_ahead,
  output reg          event_gap_invalid,
  output reg          event_ack_kind
);

  // ack bits [125:112] are unused by every kind
  wire [5:0]   ack_valid = {ack5_valid, ack4_valid, ack3_valid, ack2_valid, ack1_valid, ack0_valid};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [767:0] ack_data = {ack5_data, ack4_data, ack3_data, ack2_data, ack1_data, ack0_data};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [5:0]   ack_ready;

  assign ack0_ready = ack_ready[0];
  assign ack1_ready = ack_ready[1];
  assign ack2_ready = ack_ready[2];
  assign ack3_ready = ack_ready[3];
  assign ack4_ready = ack_ready[4];
  assign ack5_ready = ack_ready[5];

  // The cut of the acks' bits at L and L's offset from the base come from one set of registers for
  // all lanes, loaded from the next values of L and the base, so that no lane cone starts at L.
  wire [63:0] below_end;
  wire [9:0]  log_end_offset;

  rlu_log_end_terms u_log_end_terms (
    .clk            (clk),
    .log_end_next   (log_end_next[9:0]),
    .base_next      (base_next[9:0]),
    .below_end      (below_end),
    .log_end_offset (log_end_offset)
  );

  wire [5:0]   job_waiting;
  wire [5:0]   job_merge;
  wire [383:0] job_bits;
  wire [5:0]   job_grant;
  wire [5:0]   lane_park;
  wire [59:0]  parked_count;
  wire [5:0]   gap_grant;
  wire [5:0]   lane_ahead;
  wire [5:0]   lane_gap_invalid;
  wire [5:0]   lane_kind;

  genvar replica;
  generate
    for (replica = 0; replica < 6; replica = replica + 1) begin : g_lane
      rlu_ack_lane u_lane (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .enable            (enable),
        .seed              (seed),
        .start_seq         (start_seq),
        .replica_enable    (replica_en[replica]),
        .commit_seq        (commit_seq),
        .below_end         (below_end),
        .log_end_next      (log_end_next[47:6]),
        .log_end_offset    (log_end_offset),
        .base              (base),
        .gap_window        (gap_window),
        .ack_valid         (ack_valid[replica]),
        .ack_kind          (ack_data[128*replica + 126 +: 2]),
        .ack_body          (ack_data[128*replica +: 112]),
        .ack_ready         (ack_ready[replica]),
        .frontier          (frontier[48*replica +: 48]),
        .lane_enabled      (lane_enabled[replica]),
        .word_valid        (word_valid[replica]),
        .word_full         (word_full[replica]),
        .flag_clear        (flag_clear[replica]),
        .flag_set          (flag_set[replica]),
        .flag_word         (flag_word[3*replica +: 3]),
        .flag_full         (flag_full[replica]),
        .job_waiting       (job_waiting[replica]),
        .job_merge         (job_merge[replica]),
        .job_bits          (job_bits[64*replica +: 64]),
        .job_issue         (job_grant[replica]),
        .job_done        (job_done[replica]),
        .merge_leave       (merge_leave),
        .merge_position    (merge_position),
        .park              (lane_park[replica]),
        .parked            (gap_parked[replica]),
        .parked_first      (parked_first[10*replica +: 10]),
        .parked_count      (parked_count[10*replica +: 10]),
        .parked_grant      (gap_grant[replica]),
        .event_ack_ahead   (lane_ahead[replica]),
        .event_gap_invalid (lane_gap_invalid[replica]),
        .event_ack_kind    (lane_kind[replica])
      );

      assign frontier_word[3*replica +: 3] = frontier[48*replica + 6 +: 3];
    end
  endgenerate


  // bitmap job issue, round robin from the replica after the last one served
  reg  [5:0] job_after;
  wire [5:0] job_upper = job_waiting & job_after;
  wire [5:0] job_pick = (|job_upper) ? job_upper : job_waiting;

  assign job_grant = job_pick & (~job_pick + 6'd1);

  always @(posedge clk) begin
    if (reset)
      job_after <= 6'd0;
    else if (|job_grant)
      job_after <= ~(job_grant | (job_grant - 6'd1));
  end

  reg [2:0]  issue_index;
  reg        issue_kind;
  reg [63:0] issue_data;
  reg [8:0]  issue_point;
  integer lane;
  integer grant_lane;

  always @(*) begin
    issue_index = 3'd0;
    issue_kind = 1'b0;
    issue_data = 64'd0;
    issue_point = 9'd0;
    for (lane = 0; lane < 6; lane = lane + 1) begin
      if (job_grant[lane]) begin
        issue_index = lane[2:0];
        issue_kind = job_merge[lane];
        issue_data = job_bits[64*lane +: 64];
        issue_point = frontier[48*lane +: 9];
      end
    end
  end

  assign issue_valid = |job_grant;
  assign issue_replica = issue_index;
  assign issue_merge = issue_kind;
  assign issue_word = issue_point[8:6];
  assign issue_position = issue_point[5:0];
  assign issue_bits = issue_data;

  // Grant a parked request only while a context is free that the grant of the last cycle, which
  // catch-up reserves at this edge, has not taken.
  reg  [5:0] gap_after;
  wire       context_left = grant_valid ? context_spare : context_free;
  wire [5:0] gap_request = gap_parked & lane_enabled & {6{enable & ~seed & context_left}};
  wire [5:0] gap_upper = gap_request & gap_after;
  wire [5:0] gap_pick = (|gap_upper) ? gap_upper : gap_request;

  assign gap_grant = gap_pick & (~gap_pick + 6'd1);

  always @(posedge clk) begin
    if (reset)
      gap_after <= 6'd0;
    else if (|gap_grant)
      gap_after <= ~(gap_grant | (gap_grant - 6'd1));
  end

  reg [2:0] gap_index;
  reg [9:0] gap_first;
  reg [9:0] gap_count;

  always @(*) begin
    gap_index = 3'd0;
    gap_first = 10'd0;
    gap_count = 10'd0;
    for (grant_lane = 0; grant_lane < 6; grant_lane = grant_lane + 1) begin
      if (gap_grant[grant_lane]) begin
        gap_index = grant_lane[2:0];
        gap_first = parked_first[10*grant_lane +: 10];
        gap_count = parked_count[10*grant_lane +: 10];
      end
    end
  end

  always @(posedge clk) begin
    if (reset)
      grant_valid <= 1'b0;
    else
      grant_valid <= |gap_grant;
  end

  always @(posedge clk) begin
    if (|gap_grant) begin
      grant_replica <= gap_index;
      grant_first <= gap_first;
      grant_count <= gap_count;
    end
  end

  // parking and error events
  always @(posedge clk) begin
    if (reset) begin
      gap_parking <= 6'd0;
      event_ack_ahead <= 1'b0;
      event_gap_invalid <= 1'b0;
      event_ack_kind <= 1'b0;
    end else begin
      gap_parking <= lane_park;
      event_ack_ahead <= |lane_ahead;
      event_gap_invalid <= |lane_gap_invalid;
      event_ack_kind <= |lane_kind;
    end
  end

endmodule
