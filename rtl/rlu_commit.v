// Commit engine: header reads below the commit point, release in sequence order below the current
// commit point, time stamp.
// Headers are read ahead of the next commit into a buffer of eight slots indexed by s[2:0]. Commits
// N and N+1 sit in different header banks, so when the bank of the next header to read is being
// written, the one after it is read first. The next commit leaves from its slot, or straight from
// the read port as it arrives, into an output register with a skid register beside the pins.
module rlu_commit (
  input  wire         clk,
  input  wire         reset,
  input  wire         enable,
  input  wire         seed,
  input  wire [47:0]  start_seq,

  input  wire [10:0]  commit_point,
  input  wire         commit_open,

  input  wire [79:0]  ptp_time,
  output reg  [79:0]  ptp_time_sample,

  output reg          header_read_valid,
  output reg          header_read_bank,
  output reg  [7:0]   header_read_addr,
  input  wire [1:0]   header_bank_busy,
  input  wire [63:0]  header_read_data,

  output reg          cmt_valid,
  output reg  [127:0] cmt_data,
  input  wire         cmt_ready,

  output reg  [47:0]  commit_seq,
  output reg          count_commit
);

  // time port register
  always @(posedge clk)
    ptp_time_sample <= ptp_time;

  reg [10:0] read_seq;
  reg        read_ahead;
  reg [7:0]  slot_full;
  reg [63:0] slot_header [0:7];
  reg        skid_valid;

  // read scheduling, one header a cycle from the bank that is not written
  wire [10:0] read_next = read_seq + 11'd1;
  wire [10:0] read_left = commit_point - read_seq;
  wire        first_below = (read_left != 11'd0) & ~read_left[10];
  wire        second_below = first_below & (read_left != 11'd1);
  wire [3:0]  read_room = read_seq[3:0] - commit_seq[3:0];
  wire        first_room = read_room < 4'd8;
  wire        second_room = read_room < 4'd7;
  wire        issue_open = enable & ~seed & commit_open;

  wire read_first = issue_open & first_below & first_room & ~header_bank_busy[read_seq[0]];
  wire read_second = issue_open & ~read_first & ~read_ahead & second_below & second_room & ~header_bank_busy[read_next[0]];
  wire [8:0]  request_seq = read_first ? read_seq[8:0] : read_next[8:0];

  reg [2:0] request_slot;
  reg       tag_valid;
  reg [2:0] tag_slot;
  reg       arrive_valid;
  reg [2:0] arrive_slot;

  always @(posedge clk) begin
    if (reset) begin
      header_read_valid <= 1'b0;
      tag_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      header_read_valid <= read_first | read_second;
      tag_valid <= header_read_valid & ~seed;
      arrive_valid <= tag_valid & ~seed;
    end
  end

  always @(posedge clk) begin
    header_read_bank <= request_seq[0];
    header_read_addr <= request_seq[8:1];
    request_slot <= request_seq[2:0];
    tag_slot <= request_slot;
    arrive_slot <= tag_slot;
  end

  always @(posedge clk) begin
    if (reset) begin
      read_seq <= 11'd0;
      read_ahead <= 1'b0;
    end else if (seed) begin
      read_seq <= start_seq[10:0];
      read_ahead <= 1'b0;
    end else if (read_first) begin
      read_seq <= read_ahead ? read_next + 11'd1 : read_next;
      read_ahead <= 1'b0;
    end else if (read_second) begin
      read_ahead <= 1'b1;
    end
  end

  // release of the next commit, while it lies below the commit point as it stands now, since a
  // header read under a higher point may wait in its slot after the point has fallen
  wire [2:0]  head = commit_seq[2:0];
  wire [10:0] release_left = commit_point - commit_seq[10:0];
  wire        head_below = commit_open & (release_left != 11'd0) & ~release_left[10];
  wire        head_arrives = arrive_valid & (arrive_slot == head);
  wire        release_now = enable & ~seed & ~skid_valid & head_below & (slot_full[head] | head_arrives);
  wire [63:0] release_header = slot_full[head] ? slot_header[head] : header_read_data;
  wire        keep_arrival = arrive_valid & ~(release_now & head_arrives);

  always @(posedge clk) begin
    if (reset | seed)
      slot_full <= 8'd0;
    else
      slot_full <= (slot_full & ~({8{release_now}} & (8'b00000001 << head))) | ({8{keep_arrival}} & (8'b00000001 << arrive_slot));
  end

  always @(posedge clk) begin
    if (keep_arrival)
      slot_header[arrive_slot] <= header_read_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      commit_seq <= 48'd0;
      count_commit <= 1'b0;
    end else begin
      count_commit <= release_now;
      if (seed)
        commit_seq <= start_seq;
      else if (release_now)
        commit_seq <= commit_seq + 48'd1;
    end
  end

  // Output register and skid register. The engine sees only the registered skid state, so
  // cmt_ready reaches no further than these two registers.
  reg  [63:0] skid_header;
  wire        output_free = ~cmt_valid | cmt_ready;

  always @(posedge clk) begin
    if (reset) begin
      cmt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free)
        cmt_valid <= skid_valid | release_now;
      skid_valid <= (skid_valid & ~output_free) | (release_now & ~output_free);
    end
  end

  always @(posedge clk) begin
    if (output_free & (skid_valid | release_now))
      cmt_data <= {skid_valid ? skid_header : release_header, ptp_time_sample[63:0]};
    if (release_now & ~output_free)
      skid_header <= release_header;
  end

endmodule
