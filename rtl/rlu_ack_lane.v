// Ack port and frontier lane of one replica.
// The lane applies the ack in its port register to the replica's frontier in one cycle. An ack that
// stores bits above its new frontier, or that meets stored bits in the frontier word, becomes a
// bitmap job, and the lane stalls until the bitmap pipeline has finished it. A valid gap
// request is parked here, and a second one waits at the port with ready low until the first is granted.
module rlu_ack_lane (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         enable,
  input  wire         seed,
  input  wire [47:0]  start_seq,
  input  wire         replica_enable,
  input  wire [47:0]  commit_seq,
  input  wire [63:0]  below_end,
  input  wire [47:6]  log_end_next,
  input  wire [9:0]   log_end_offset,
  input  wire [47:0]  base,
  input  wire         gap_window,

  input  wire         ack_valid,
  input  wire [1:0]   ack_kind,
  input  wire [111:0] ack_body,
  output wire         ack_ready,

  output reg  [47:0]  frontier,
  output reg          lane_enabled,

  input  wire         word_valid,
  input  wire         word_full,
  output wire         flag_clear,
  output wire         flag_set,
  output wire [2:0]   flag_word,
  output wire         flag_full,

  output reg          job_waiting,
  output reg          job_merge,
  output reg  [63:0]  job_bits,
  input  wire         job_issue,
  input  wire         job_done,
  input  wire         merge_leave,
  input  wire [5:0]   merge_position,

  output wire         park,
  output reg          parked,
  output reg  [9:0]   parked_first,
  output reg  [9:0]   parked_count,
  input  wire         parked_grant,

  output wire         event_ack_ahead,
  output wire         event_gap_invalid,
  output wire         event_ack_kind
);

  reg        open;
  reg        port_valid;
  reg [1:0]  port_kind;
  reg [63:0] port_bits;
  reg [47:0] port_seq;
  reg        job_busy;

  wire selective = port_kind == 2'b00;
  wire gap = port_kind == 2'b01;

  // A gap request waits while one is parked, and parks only in the first cycle of the base window.
  wire stall = lane_enabled & (job_waiting | job_busy | (gap & (parked | ~gap_window)));
  wire take = port_valid & ~stall;
  wire active = take & lane_enabled & enable;

  // While a request is parked, ready rises only in the cycle after the beat waiting at the port has
  // been seen not to be a gap request, so a second request is never taken. The port never takes a
  // beat right behind a gap request, whose parking is not known until the lane has taken it.
  reg  peek_ok;
  wire free_ready = ~(port_valid & (stall | (gap & lane_enabled)));
  wire parked_ready = peek_ok & (~port_valid | ~stall);

  assign ack_ready = open & (parked ? parked_ready : free_ready);

  wire accept = ack_valid & ack_ready;
  wire port_clk;

  rlu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always @(posedge port_clk) begin
    port_kind <= ack_kind;
    port_bits <= ack_body[111:48];
    port_seq <= ack_body[47:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      port_valid <= 1'b0;
      peek_ok <= 1'b0;
    end else begin
      open <= enable;
      peek_ok <= ack_valid & (ack_kind != 2'b01) & ~accept;
      port_valid <= enable & ~seed & (accept | (port_valid & stall));
    end
  end

  // distance of B or F from the log base
  // B is near when it lies less than 1024 above the base. Its upper bits are compared with the
  // base's and with the base's plus one, selected by the borrow of the low 10 bits, and the sign
  // comes from a comparator. This keeps a 48-bit carry chain out of the frontier loop.
  wire [10:0] low_distance = {1'b0, port_seq[9:0]} - {1'b0, base[9:0]};
  wire        low_borrow = low_distance[10];
  wire [9:0]  seq_offset = low_distance[9:0];
  wire [37:0] base_block_next = base[47:10] + 38'd1;
  wire        same_block = port_seq[47:10] == base[47:10];
  wire        next_block_of_base = port_seq[47:10] == base_block_next;
  wire        near = low_borrow ? next_block_of_base : same_block;
  wire        upper_borrow = port_seq[46:0] < base[46:0];
  wire        behind = port_seq[47] ^ base[47] ^ upper_borrow;
  wire        ahead = near ? (seq_offset > log_end_offset) : ~behind;

  // gap request check and clip, with L - B taken from the offsets
  wire [9:0] gap_count = port_bits[9:0];
  wire [9:0] gap_room = log_end_offset - seq_offset;
  wire       gap_ok = near & (seq_offset < log_end_offset) & (gap_count != 10'd0) & (gap_count <= 10'd512);
  wire [9:0] gap_clipped = (gap_count > gap_room) ? gap_room : gap_count;

  // Compares of B with the log end and the frontier come from registers loaded at the edge that
  // loads B, from the compares for the next cycle below.
  reg         end_block;
  reg  [5:0]  frontier_block_terms;
  reg  [6:0]  lead_above_terms;
  wire        frontier_block = |frontier_block_terms;
  wire        lead_above = |lead_above_terms;

  // bits held by the ack, cut at the log end
  wire [63:0] held = end_block ? (port_bits & below_end) : port_bits;

  wire        base_above = near & lead_above;

  // walks from B and from the frontier, selected late
  wire        base_found;
  wire [5:0]  base_position;
  wire [63:0] base_rest;

  rlu_first_zero u_walk_base (
    .held     (held),
    .start    (port_seq[5:0]),
    .found    (base_found),
    .position (base_position),
    .above    (base_rest)
  );

  wire        frontier_found;
  wire [5:0]  frontier_position;
  wire [63:0] frontier_rest;

  rlu_first_zero u_walk_frontier (
    .held     (held),
    .start    (frontier[5:0]),
    .found    (frontier_found),
    .position (frontier_position),
    .above    (frontier_rest)
  );

  wire        walk = base_above | frontier_block;
  wire        walk_found = lead_above ? base_found : frontier_found;
  wire [5:0]  walk_position = lead_above ? base_position : frontier_position;
  wire [63:0] walk_rest = lead_above ? base_rest : frontier_rest;
  wire        walk_full = lead_above ? &(held | ~base_rest) : &(held | ~frontier_rest);

  // new frontier of this ack alone
  wire [41:0] next_block = port_seq[47:6] + 42'd1;
  wire [47:0] reach = ~walk ? frontier : (walk_found ? {port_seq[47:6], walk_position} : {next_block, 6'd0});

  wire stay = ~walk | (frontier_block & walk_found);
  wire moved = base_above | (frontier_block & ~(frontier_found & (frontier_position == frontier[5:0])));

  // Job bits are every held bit of B's block, also those below B. A store writes them into an
  // invalid word and a merge ORs them in, and bits below the frontier are never read.
  wire [63:0] below_base = ~({64{1'b1}} << port_seq[5:0]);
  wire [63:0] block_bits = held | (lead_above ? below_base : 64'd0);
  wire        store = walk & walk_found & (|(held & walk_rest));
  wire        adds = frontier_block & (|(block_bits & walk_rest));

  // The fast path moves the frontier now. With stored bits in the frontier word, a full word lets
  // the frontier jump to the next block, and anything else goes to the bitmap pipeline.
  wire apply = active & selective & ~ahead;
  wire fast = ~word_valid | ~stay;
  wire jump = ~fast & moved & word_full;
  wire merge = ~fast & ~jump & (moved | adds);

  assign flag_clear = apply & word_valid & (~stay | jump);
  assign flag_set = apply & fast & store;
  assign flag_word = reach[8:6];
  assign flag_full = walk_full;

  // frontier and the source of its next value
  // The sources are kept, so that the compare registers below AND them with accept and a compare
  // in one gate.
  wire [41:0] frontier_next_block = frontier[47:6] + 42'd1;
  wire        merge_end = job_done & job_merge;
  (* keep *) wire to_commit = replica_enable & ~lane_enabled;
  (* keep *) wire to_up = ~to_commit & (merge_end ? merge_leave : (apply & jump));
  (* keep *) wire to_merged = ~to_commit & merge_end & ~merge_leave;
  (* keep *) wire to_seq = ~to_commit & ~merge_end & apply & fast & walk & walk_found;
  (* keep *) wire to_seq_up = ~to_commit & ~merge_end & apply & fast & walk & ~walk_found;
  (* keep *) wire to_self = ~(to_commit | to_up | to_merged | to_seq | to_seq_up);

  always @(posedge clk) begin
    if (reset) begin
      lane_enabled <= 1'b0;
      frontier <= 48'd0;
    end else begin
      lane_enabled <= replica_enable;
      if (seed)
        frontier <= start_seq;
      else if (to_commit)
        frontier <= commit_seq;
      else if (to_up)
        frontier <= {frontier_next_block, 6'd0};
      else if (to_merged)
        frontier <= {frontier[47:6], merge_position};
      else if (to_seq | to_seq_up)
        frontier <= reach;
    end
  end

  // Compares for the next cycle
  // Each source of the next frontier is compared with the next B on its own, both for a beat taken
  // at this edge and for B kept in the port. The frontier's select and accept pick the compare
  // before the edge, and the OR of the picked terms follows it, so the ack's bits pass only a
  // compare and one gate. A kept B means a stalled port, where the frontier can only move by a
  // merge. A seed, a reset, or NC loaded without a beat taken leaves the port empty, and these cases
  // are not compared. The registers are exact whenever port_valid is set.
  // Every compare result below is kept whole. Synthesis sees no input delay at the ack ports and
  // would otherwise move accept to the start of a compare chain.
  wire [41:0] ack_block = ack_body[47:6];
  wire [10:0] ack_low = ack_body[10:0];
  wire [10:0] up_point = {frontier_next_block[4:0], 6'd0};
  wire [10:0] merged_point = {frontier[10:6], merge_position};
  wire [10:0] seq_point = {port_seq[10:6], walk_position};
  wire [10:0] seq_up_point = {next_block[4:0], 6'd0};

  // B against the log end
  (* keep *) wire end_taken;
  (* keep *) wire end_kept;

  rlu_block_match u_end_taken (.seq (ack_block), .point (log_end_next), .equal (end_taken));
  rlu_block_match u_end_kept (.seq (port_seq[47:6]), .point (log_end_next), .equal (end_kept));

  // B's block against the frontier's
  (* keep *) wire commit_block_taken;
  (* keep *) wire up_block_taken;
  (* keep *) wire self_block_taken;
  (* keep *) wire seq_block_taken;
  (* keep *) wire seq_up_block_taken;
  wire up_block_kept;

  rlu_block_match u_commit_block (.seq (ack_block), .point (commit_seq[47:6]), .equal (commit_block_taken));
  rlu_block_match u_up_block (.seq (ack_block), .point (frontier_next_block), .equal (up_block_taken));
  rlu_block_match u_self_block (.seq (ack_block), .point (frontier[47:6]), .equal (self_block_taken));
  rlu_block_match u_seq_block (.seq (ack_block), .point (port_seq[47:6]), .equal (seq_block_taken));
  rlu_block_match u_seq_up_block (.seq (ack_block), .point (next_block), .equal (seq_up_block_taken));
  rlu_block_match u_up_block_kept (.seq (port_seq[47:6]), .point (frontier_next_block), .equal (up_block_kept));

  (* keep *) wire frontier_block_kept = to_up ? up_block_kept : frontier_block;

  // B above the frontier, which 11 bits decide because both lie within 512 of each other whenever
  // the ack is applied
  (* keep *) wire commit_lead_taken;
  (* keep *) wire up_lead_taken;
  (* keep *) wire merged_lead_taken;
  (* keep *) wire seq_lead_taken;
  (* keep *) wire seq_up_lead_taken;
  (* keep *) wire self_lead_taken;
  wire up_lead_kept;
  wire merged_lead_kept;

  rlu_lead_match u_commit_lead (.seq (ack_low), .point (commit_seq[10:0]), .above (commit_lead_taken));
  rlu_lead_match u_up_lead (.seq (ack_low), .point (up_point), .above (up_lead_taken));
  rlu_lead_match u_merged_lead (.seq (ack_low), .point (merged_point), .above (merged_lead_taken));
  rlu_lead_match u_seq_lead (.seq (ack_low), .point (seq_point), .above (seq_lead_taken));
  rlu_lead_match u_seq_up_lead (.seq (ack_low), .point (seq_up_point), .above (seq_up_lead_taken));
  rlu_lead_match u_self_lead (.seq (ack_low), .point (frontier[10:0]), .above (self_lead_taken));
  rlu_lead_match u_up_lead_kept (.seq (port_seq[10:0]), .point (up_point), .above (up_lead_kept));
  rlu_lead_match u_merged_lead_kept (.seq (port_seq[10:0]), .point (merged_point), .above (merged_lead_kept));

  (* keep *) wire lead_above_kept = to_up ? up_lead_kept : to_merged ? merged_lead_kept : lead_above;

  always @(posedge clk) begin
    end_block <= accept ? end_taken : end_kept;

    frontier_block_terms <= {
      ~accept & frontier_block_kept,
      accept & to_commit & commit_block_taken,
      accept & to_up & up_block_taken,
      accept & (to_merged | to_self) & self_block_taken,
      accept & to_seq & seq_block_taken,
      accept & to_seq_up & seq_up_block_taken
    };

    lead_above_terms <= {
      ~accept & lead_above_kept,
      accept & to_commit & commit_lead_taken,
      accept & to_up & up_lead_taken,
      accept & to_merged & merged_lead_taken,
      accept & to_seq & seq_lead_taken,
      accept & to_seq_up & seq_up_lead_taken,
      accept & to_self & self_lead_taken
    };
  end

  // bitmap job
  wire cancel = seed | ~enable | ~lane_enabled;

  always @(posedge clk) begin
    if (reset) begin
      job_waiting <= 1'b0;
      job_busy <= 1'b0;
    end else if (cancel) begin
      job_waiting <= 1'b0;
      job_busy <= 1'b0;
    end else begin
      if (job_issue)
        job_waiting <= 1'b0;
      else if (flag_set | (apply & merge))
        job_waiting <= 1'b1;
      if (job_issue)
        job_busy <= 1'b1;
      else if (job_done)
        job_busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (flag_set | (apply & merge))
      job_merge <= ~fast;
  end

  always @(posedge clk) begin
    if (take)
      job_bits <= block_bits;
  end

  // parked gap request
  assign park = active & gap & gap_ok;

  always @(posedge clk) begin
    if (reset)
      parked <= 1'b0;
    else if (cancel | parked_grant)
      parked <= 1'b0;
    else if (park)
      parked <= 1'b1;
  end

  always @(posedge clk) begin
    if (park) begin
      parked_first <= port_seq[9:0];
      parked_count <= gap_clipped;
    end
  end

  assign event_ack_ahead = active & selective & ahead;
  assign event_gap_invalid = active & gap & ~gap_ok;
  assign event_ack_kind = active & port_kind[1];

endmodule
