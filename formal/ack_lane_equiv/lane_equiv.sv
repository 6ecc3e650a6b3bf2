// Equivalence harness: the ack lane of c081d0c against the current one, with the same inputs
module lane_equiv (
  input  wire         reset,
  input  wire         scan_en,
  input  wire         enable,
  input  wire         seed,
  input  wire [47:0]  start_seq,
  input  wire         replica_enable,
  input  wire [47:0]  commit_seq,
  input  wire [47:0]  log_end_next,
  input  wire [47:0]  base_next,
  input  wire         gap_window,
  input  wire         ack_valid,
  input  wire [1:0]   ack_kind,
  input  wire [111:0] ack_body,
  input  wire         word_valid,
  input  wire         word_full,
  input  wire         job_issue,
  input  wire         job_done,
  input  wire         merge_leave,
  input  wire [5:0]   merge_position,
  input  wire         parked_grant
);

  // Every solver step is half a core cycle, so the port's clock gate works as in silicon.
  (* gclk *) wire step;
  reg clk = 1'b0;

  always @(posedge step)
    clk <= ~clk;

  // log end register of rlu_ingress and base register of rlu_quorum
  reg [47:0] log_end;
  reg [47:0] base;

  always @(posedge clk) begin
    log_end <= log_end_next;
    base <= base_next;
  end

  // The old lane takes L's offset as rlu_ack computed it, and the new one the registers that rlu_ack
  // now shares among its lanes.
  wire [9:0]  old_log_end_offset = log_end[9:0] - base[9:0];
  wire [63:0] below_end;
  wire [9:0]  new_log_end_offset;

  rlu_log_end_terms u_log_end_terms (
    .clk            (clk),
    .log_end_next   (log_end_next[9:0]),
    .base_next      (base_next[9:0]),
    .below_end      (below_end),
    .log_end_offset (new_log_end_offset)
  );

  // both lanes
  wire         old_ack_ready, new_ack_ready;
  wire [47:0]  old_frontier, new_frontier;
  wire         old_lane_enabled, new_lane_enabled;
  wire         old_flag_clear, new_flag_clear;
  wire         old_flag_set, new_flag_set;
  wire [2:0]   old_flag_word, new_flag_word;
  wire         old_flag_full, new_flag_full;
  wire         old_job_waiting, new_job_waiting;
  wire         old_job_merge, new_job_merge;
  wire [63:0]  old_job_bits, new_job_bits;
  wire         old_park, new_park;
  wire         old_parked, new_parked;
  wire [9:0]   old_parked_first, new_parked_first;
  wire [9:0]   old_parked_count, new_parked_count;
  wire         old_event_ack_ahead, new_event_ack_ahead;
  wire         old_event_gap_invalid, new_event_gap_invalid;
  wire         old_event_ack_kind, new_event_ack_kind;

  // registers without an output, exposed by the proof script
  wire         old_open, new_open;
  wire         old_port_valid, new_port_valid;
  wire         old_peek_ok, new_peek_ok;
  wire [1:0]   old_port_kind, new_port_kind;
  wire [63:0]  old_port_bits, new_port_bits;
  wire [47:0]  old_port_seq, new_port_seq;
  wire         old_job_busy, new_job_busy;
  wire         new_end_block;
  wire         new_frontier_block;
  wire         new_lead_above;

  rlu_ack_lane_old u_old (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .enable            (enable),
    .seed              (seed),
    .start_seq         (start_seq),
    .replica_enable    (replica_enable),
    .commit_seq        (commit_seq),
    .log_end           (log_end),
    .log_end_offset    (old_log_end_offset),
    .base              (base),
    .gap_window        (gap_window),
    .ack_valid         (ack_valid),
    .ack_kind          (ack_kind),
    .ack_body          (ack_body),
    .ack_ready         (old_ack_ready),
    .frontier          (old_frontier),
    .lane_enabled      (old_lane_enabled),
    .word_valid        (word_valid),
    .word_full         (word_full),
    .flag_clear        (old_flag_clear),
    .flag_set          (old_flag_set),
    .flag_word         (old_flag_word),
    .flag_full         (old_flag_full),
    .job_waiting       (old_job_waiting),
    .job_merge         (old_job_merge),
    .job_bits          (old_job_bits),
    .job_issue         (job_issue),
    .job_done          (job_done),
    .merge_leave       (merge_leave),
    .merge_position    (merge_position),
    .park              (old_park),
    .parked            (old_parked),
    .parked_first      (old_parked_first),
    .parked_count      (old_parked_count),
    .parked_grant      (parked_grant),
    .event_ack_ahead   (old_event_ack_ahead),
    .event_gap_invalid (old_event_gap_invalid),
    .event_ack_kind    (old_event_ack_kind),
    .open              (old_open),
    .port_valid        (old_port_valid),
    .peek_ok           (old_peek_ok),
    .port_kind         (old_port_kind),
    .port_bits         (old_port_bits),
    .port_seq          (old_port_seq),
    .job_busy          (old_job_busy)
  );

  rlu_ack_lane u_new (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .enable            (enable),
    .seed              (seed),
    .start_seq         (start_seq),
    .replica_enable    (replica_enable),
    .commit_seq        (commit_seq),
    .below_end         (below_end),
    .log_end_next      (log_end_next[47:6]),
    .log_end_offset    (new_log_end_offset),
    .base              (base),
    .gap_window        (gap_window),
    .ack_valid         (ack_valid),
    .ack_kind          (ack_kind),
    .ack_body          (ack_body),
    .ack_ready         (new_ack_ready),
    .frontier          (new_frontier),
    .lane_enabled      (new_lane_enabled),
    .word_valid        (word_valid),
    .word_full         (word_full),
    .flag_clear        (new_flag_clear),
    .flag_set          (new_flag_set),
    .flag_word         (new_flag_word),
    .flag_full         (new_flag_full),
    .job_waiting       (new_job_waiting),
    .job_merge         (new_job_merge),
    .job_bits          (new_job_bits),
    .job_issue         (job_issue),
    .job_done          (job_done),
    .merge_leave       (merge_leave),
    .merge_position    (merge_position),
    .park              (new_park),
    .parked            (new_parked),
    .parked_first      (new_parked_first),
    .parked_count      (new_parked_count),
    .parked_grant      (parked_grant),
    .event_ack_ahead   (new_event_ack_ahead),
    .event_gap_invalid (new_event_gap_invalid),
    .event_ack_kind    (new_event_ack_kind),
    .open              (new_open),
    .port_valid        (new_port_valid),
    .peek_ok           (new_peek_ok),
    .port_kind         (new_port_kind),
    .port_bits         (new_port_bits),
    .port_seq          (new_port_seq),
    .job_busy          (new_job_busy),
    .end_block         (new_end_block),
    .frontier_block    (new_frontier_block),
    .lead_above        (new_lead_above)
  );

  // The first two rising edges are in reset. Registers without a reset start from any value, each
  // lane's own.
  reg [2:0] steps = 3'd0;

  always @(posedge step)
    if (steps != 3'd7)
      steps <= steps + 3'd1;

  wire checked = steps >= 3'd5;

  always @*
    if (steps < 3'd5)
      assume (reset);

  // Scan enable opens the port's clock gate, and it is low in the functional mode.
  always @*
    assume (~scan_en);

  // rlu_ack issues a job only to a waiting lane, and rlu_bitmap finishes only a job in flight. A
  // seed, a disabled unit or a disabled lane drops the job.
  reg job_flight;

  always @(posedge clk)
    if (reset | seed | ~enable | ~old_lane_enabled)
      job_flight <= 1'b0;
    else if (job_issue)
      job_flight <= 1'b1;
    else if (job_done)
      job_flight <= 1'b0;

  always @* begin
    if (job_issue)
      assume (old_job_waiting);
    if (job_done)
      assume (job_flight);
  end

  // the old lane's lead of B over the frontier
  wire [10:0] old_lead = old_port_seq[10:0] - old_frontier[10:0];
  wire        old_lead_above = (old_lead != 11'd0) & ~old_lead[10];

  always @*
    if (checked) begin
      assert (new_ack_ready == old_ack_ready);
      assert (new_frontier == old_frontier);
      assert (new_lane_enabled == old_lane_enabled);
      assert (new_flag_clear == old_flag_clear);
      assert (new_flag_set == old_flag_set);
      assert (new_job_waiting == old_job_waiting);
      assert (new_park == old_park);
      assert (new_parked == old_parked);
      assert (new_event_ack_ahead == old_event_ack_ahead);
      assert (new_event_gap_invalid == old_event_gap_invalid);
      assert (new_event_ack_kind == old_event_ack_kind);

      // Invariants that make the proof inductive: both lanes hold the same state, the shared
      // registers match L and the base, and the new lane's compare registers match B, the frontier
      // and the log end while B is valid.
      assert (new_open == old_open);
      assert (new_port_valid == old_port_valid);
      assert (new_peek_ok == old_peek_ok);
      assert (new_job_busy == old_job_busy);
      assert (job_flight == old_job_busy);
      assert (below_end == ~({64{1'b1}} << log_end[5:0]));
      assert (new_log_end_offset == old_log_end_offset);
      if (old_port_valid) begin
        assert (new_port_kind == old_port_kind);
        assert (new_port_bits == old_port_bits);
        assert (new_port_seq == old_port_seq);
        assert (new_end_block == (log_end[47:6] == old_port_seq[47:6]));
        assert (new_frontier_block == (old_frontier[47:6] == old_port_seq[47:6]));
        assert (new_lead_above == old_lead_above);
      end
      if (old_job_waiting | old_job_busy)
        assert (new_job_merge == old_job_merge);

      // read by rlu_bitmap only with flag_set
      if (old_flag_set) begin
        assert (new_flag_word == old_flag_word);
        assert (new_flag_full == old_flag_full);
      end

      // issued by rlu_ack only from a waiting lane
      if (old_job_waiting) begin
        assert (new_job_merge == old_job_merge);
        assert (new_job_bits == old_job_bits);
      end

      // read by rlu_quorum and rlu_ack only while parked
      if (old_parked) begin
        assert (new_parked_first == old_parked_first);
        assert (new_parked_count == old_parked_count);
      end
    end

endmodule
