// Commit point and log base.
// The commit point is the Q-th highest frontier of the enabled lanes: the first stage compares every
// pair of frontier offsets, the second ranks each lane and selects the one of rank Q - 1. The log
// base is the lowest offset of its points, found by a minimum tree over three cycles while the base
// stands still, and added to the base in a fourth, so the base can move every fourth cycle. Gap
// requests park only in the first of the four cycles, and join the tree at its last stage.
module rlu_quorum #(
  parameter CATCHUP_CONTEXTS = 12
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         enable,
  input  wire         seed,
  input  wire [47:0]  start_seq,
  input  wire [2:0]   quorum,
  input  wire [5:0]   lane_enabled,
  input  wire [287:0] frontier,
  input  wire [9:0]   commit_seq,

  input  wire [5:0]   gap_parked,
  input  wire [59:0]  parked_first,
  input  wire         grant_valid,
  input  wire [9:0]   grant_first,
  input  wire [5:0]   gap_parking,
  input  wire [CATCHUP_CONTEXTS-1:0]    context_busy,
  input  wire [10*CATCHUP_CONTEXTS-1:0] context_point,

  output reg  [47:0]  base,
  output wire [47:0]  base_next,
  output reg          gap_window,
  output reg  [10:0]  commit_point,
  output reg          commit_open,
  output reg          quorum_invalid,
  output reg          event_quorum_invalid
);

  // quorum check
  reg [2:0] enabled_count;
  integer count_lane;

  always @(*) begin
    enabled_count = 3'd0;
    for (count_lane = 0; count_lane < 6; count_lane = count_lane + 1)
      enabled_count = enabled_count + {2'd0, lane_enabled[count_lane]};
  end

  wire quorum_bad = (quorum == 3'd0) | (quorum > enabled_count);
  reg  invalid_seen;

  always @(posedge clk) begin
    if (reset) begin
      quorum_invalid <= 1'b0;
      invalid_seen <= 1'b0;
      event_quorum_invalid <= 1'b0;
    end else begin
      quorum_invalid <= quorum_bad;
      invalid_seen <= quorum_bad & enable;
      event_quorum_invalid <= quorum_bad & enable & ~invalid_seen;
    end
  end

  // stage 1: frontier offsets compared pairwise
  wire [59:0] offset;
  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_offset
      assign offset[10*index +: 10] = frontier[48*index +: 10] - base[9:0];
    end
  endgenerate

  reg [5:0]  rank_enabled;
  reg [2:0]  rank_quorum;
  reg        rank_open;
  reg [65:0] rank_value;
  reg [14:0] not_below;

  // not_below bit of the pair (k, r), k < r, says that lane k ranks above lane r
  function automatic integer pair;
    input integer high;
    input integer low;
    begin
      pair = high * (11 - high) / 2 + low - high - 1;
    end
  endfunction

  integer value_lane;
  integer high;
  integer low;

  always @(posedge clk) begin
    if (reset)
      rank_open <= 1'b0;
    else
      rank_open <= enable & ~seed & ~quorum_bad;
  end

  always @(posedge clk) begin
    rank_enabled <= lane_enabled;
    rank_quorum <= quorum - 3'd1;
    for (value_lane = 0; value_lane < 6; value_lane = value_lane + 1)
      rank_value[11*value_lane +: 11] <= frontier[48*value_lane +: 11];
    for (high = 0; high < 6; high = high + 1)
      for (low = high + 1; low < 6; low = low + 1)
        not_below[pair(high, low)] <= offset[10*high +: 10] >= offset[10*low +: 10];
  end

  // stage 2: rank of each value_lane among the enabled ones, and the value_lane of rank Q - 1
  reg [2:0]  rank;
  reg [10:0] selected;
  integer rank_lane;
  integer other;

  always @(*) begin
    selected = 11'd0;
    for (rank_lane = 0; rank_lane < 6; rank_lane = rank_lane + 1) begin
      rank = 3'd0;
      for (other = 0; other < 6; other = other + 1) begin
        if (other < rank_lane)
          rank = rank + {2'd0, rank_enabled[other] & not_below[pair(other, rank_lane)]};
        else if (other > rank_lane)
          rank = rank + {2'd0, rank_enabled[other] & ~not_below[pair(rank_lane, other)]};
      end
      if (rank_enabled[rank_lane] & (rank == rank_quorum))
        selected = selected | rank_value[11*rank_lane +: 11];
    end
  end

  always @(posedge clk) begin
    if (reset)
      commit_open <= 1'b0;
    else
      commit_open <= rank_open & ~seed;
  end

  always @(posedge clk)
    commit_point <= selected;

  // base points: lanes, parked requests, the grant in flight, contexts and the next commit
  localparam POINTS = 14 + CATCHUP_CONTEXTS;
  localparam PAIRS = (POINTS + 1) / 2;
  localparam QUADS = (PAIRS + 1) / 2;
  localparam OCTETS = (QUADS + 1) / 2;
  localparam [9:0] FAR = 10'h3ff;

  wire [10*POINTS-1:0] point_offset;

  generate
    for (index = 0; index < 6; index = index + 1) begin : g_lane_point
      assign point_offset[10*index +: 10] = lane_enabled[index] ? offset[10*index +: 10] : FAR;
      assign point_offset[10*(6 + index) +: 10] = gap_parked[index] ? (parked_first[10*index +: 10] - base[9:0]) : FAR;
    end
    for (index = 0; index < CATCHUP_CONTEXTS; index = index + 1) begin : g_context_point
      assign point_offset[10*(12 + index) +: 10] = context_busy[index] ? (context_point[10*index +: 10] - base[9:0]) : FAR;
    end
  endgenerate

  assign point_offset[10*(12 + CATCHUP_CONTEXTS) +: 10] = grant_valid ? (grant_first - base[9:0]) : FAR;
  assign point_offset[10*(13 + CATCHUP_CONTEXTS) +: 10] = commit_seq[9:0] - base[9:0];

  function automatic [9:0] lower;
    input [9:0] first;
    input [9:0] second;
    begin
      lower = (first <= second) ? first : second;
    end
  endfunction

  // tree stage A: pairs
  integer pair_index;
  integer quad_index;
  integer octet_index;
  reg [10*PAIRS-1:0] pair_low;

  always @(posedge clk) begin
    for (pair_index = 0; pair_index < PAIRS; pair_index = pair_index + 1)
      if (2 * pair_index + 1 < POINTS)
        pair_low[10*pair_index +: 10] <= lower(point_offset[20*pair_index +: 10], point_offset[20*pair_index + 10 +: 10]);
      else
        pair_low[10*pair_index +: 10] <= point_offset[20*pair_index +: 10];
  end

  // tree stage B: groups of four and eight
  reg [10*OCTETS-1:0] octet_low;
  reg [10*QUADS-1:0]  quad_low;

  always @(*) begin
    for (quad_index = 0; quad_index < QUADS; quad_index = quad_index + 1)
      if (2 * quad_index + 1 < PAIRS)
        quad_low[10*quad_index +: 10] = lower(pair_low[20*quad_index +: 10], pair_low[20*quad_index + 10 +: 10]);
      else
        quad_low[10*quad_index +: 10] = pair_low[20*quad_index +: 10];
  end

  always @(posedge clk) begin
    for (octet_index = 0; octet_index < OCTETS; octet_index = octet_index + 1)
      if (2 * octet_index + 1 < QUADS)
        octet_low[10*octet_index +: 10] <= lower(quad_low[20*octet_index +: 10], quad_low[20*octet_index + 10 +: 10]);
      else
        octet_low[10*octet_index +: 10] <= quad_low[20*octet_index +: 10];
  end

  // requests parked in the window's first cycle
  // The tree samples its points at the end of that cycle, before such a request shows as parked, so
  // in the next cycle the parked lanes' offsets are taken in pairs, as in stage A, and join the
  // last stage.
  reg [29:0] fresh_pair;
  wire [59:0] fresh_offset;
  integer    fresh_index;

  generate
    for (index = 0; index < 6; index = index + 1) begin : g_fresh
      assign fresh_offset[10*index +: 10] = gap_parking[index] ? point_offset[10*(6 + index) +: 10] : FAR;
    end
  endgenerate

  always @(posedge clk)
    for (fresh_index = 0; fresh_index < 3; fresh_index = fresh_index + 1)
      fresh_pair[10*fresh_index +: 10] <= lower(fresh_offset[20*fresh_index +: 10], fresh_offset[20*fresh_index + 10 +: 10]);

  // tree stage C: the last two levels, padded to four groups, and the parked lanes' pairs
  wire [39:0] octet_padded = {{(40 - 10*OCTETS){1'b1}}, octet_low};
  wire [9:0]  octet_lowest = lower(lower(octet_padded[9:0], octet_padded[19:10]), lower(octet_padded[29:20], octet_padded[39:30]));
  wire [9:0]  fresh_lowest = lower(lower(fresh_pair[9:0], fresh_pair[19:10]), fresh_pair[29:20]);
  reg  [9:0]  lowest;

  always @(posedge clk)
    lowest <= lower(octet_lowest, fresh_lowest);

  // The tree needs three cycles, and the base stands still meanwhile, so every offset in it is
  // taken from the same base. Lanes park requests only in the first cycle of the four, which
  // gap_window tells them one cycle ahead.
  reg [1:0] phase;

  always @(posedge clk) begin
    if (reset | seed) begin
      phase <= 2'd0;
      gap_window <= 1'b1;
    end else begin
      phase <= phase + 2'd1;
      gap_window <= phase == 2'd3;
    end
  end

  // The ack lanes take the base's next value for the log end offset, which rlu_ack registers.
  assign base_next = reset ? 48'd0 :
                     seed ? start_seq :
                     (phase == 2'd3) ? base + {38'd0, lowest} : base;

  always @(posedge clk)
    base <= base_next;

endmodule
