// Bad case for formal/ingress_ready_equiv: the ready for a cycle with no beat taken uses the wrong framing state
// Ingress port, framing and sequence check, and the log-full stall.
// Nothing behind the port register ever stalls, so the only stall is the registered in_tready, which is
// computed one cycle ahead from the beat count and the log occupancy. The beat count alone frames
// records and in_tlast is only checked. A record whose first beat does not carry the next expected
// sequence is dropped with both its beats.
module rlu_ingress (
  input  wire         clk,
  input  wire         reset,

  input  wire         enable,
  input  wire         seed,
  input  wire [47:0]  start_seq,
  input  wire [9:0]   base,

  input  wire [255:0] in_tdata,
  input  wire         in_tvalid,
  input  wire         in_tlast,
  output reg          in_tready,

  output reg          beat_valid,
  output reg          beat_second,
  output reg  [255:0] beat_data,
  output reg  [3:0]   beat_bank,
  output reg  [1:0]   beat_header,
  output reg  [8:1]   beat_seq,

  output reg  [3:0]   next_bank_busy,
  output reg  [1:0]   next_header_busy,

  output reg  [47:0]  next_seq,
  output wire [47:0]  log_end_next,
  output reg          log_full,
  output reg          event_framing,
  output reg          event_seq_gap,
  output reg          count_record
);

  reg         expect_second;
  reg [1:0]   record_bank;
  reg         port_valid;
  reg         port_second;
  reg         port_last;
  reg         port_stale;
  reg [255:0] port_data;

  // port handshake
  wire accept = in_tvalid & in_tready;
  wire accept_first = accept & ~expect_second;
  wire port_first = port_valid & ~port_second;

  // log occupancy, exact in 10 bits because next is never more than 512 above base
  wire [9:0] occupancy = next_seq[9:0] - base;
  wire       pending_first = port_first | accept_first;
  wire       room_now = ~occupancy[9];
  wire       room_after_one = ~occupancy[9] & (occupancy[8:0] != 9'h1ff);
  wire       room = pending_first ? room_after_one : room_now;

  wire expect_second_next = ~seed & (expect_second ^ accept);

  // next ready, for a beat taken and for none
  // The ready register sits at its pin on the west edge, and the occupancy compare far inside, where
  // the log base arrives. Both outcomes are formed from registers and kept, so in_tvalid meets only
  // the last multiplexer beside the pin.
  (* keep *) wire ready_if_taken = (~seed & ~expect_second) | (enable & ((port_first | ~expect_second) ? room_after_one : room_now));
  (* keep *) wire ready_if_idle = (~seed & ~expect_second) | (enable & (port_first ? room_after_one : room_now));

  wire [1:0] accept_bank = expect_second ? record_bank : in_tdata[1:0];

  always @(posedge clk) begin
    if (reset) begin
      in_tready <= 1'b0;
      expect_second <= 1'b0;
      log_full <= 1'b0;
    end else begin
      in_tready <= accept ? ready_if_taken : ready_if_idle;
      expect_second <= expect_second_next;
      log_full <= ~room;
    end
  end

  // port register
  always @(posedge clk) begin
    port_second <= expect_second;
    port_last <= in_tlast;
    port_data <= in_tdata;
    if (accept_first)
      record_bank <= in_tdata[1:0];
  end

  // A beat accepted in the seed cycle, or still at the port then, belongs to a record of the old
  // numbering. It is still logged and sent, but it must not advance the seeded log end.
  always @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_stale <= 1'b0;
      next_bank_busy <= 4'b0000;
      next_header_busy <= 2'b00;
    end else begin
      port_valid <= accept;
      port_stale <= seed;
      next_bank_busy <= {4{accept}} & (4'b0001 << accept_bank);
      next_header_busy <= {2{accept_first}} & (2'b01 << in_tdata[0]);
    end
  end

  // sequence check
  wire sequence_match = port_data[47:0] == next_seq;

  reg record_keep;
  reg log_end_step;

  wire keep = port_second ? record_keep : sequence_match;
  wire write = port_valid & keep;

  always @(posedge clk) begin
    beat_second <= port_second;
    beat_data <= port_data;
    if (port_first)
      beat_seq <= port_data[8:1];
  end

  always @(posedge clk) begin
    if (reset) begin
      record_keep <= 1'b0;
      beat_valid <= 1'b0;
      beat_bank <= 4'b0000;
      beat_header <= 2'b00;
      log_end_step <= 1'b0;
      event_framing <= 1'b0;
      event_seq_gap <= 1'b0;
      count_record <= 1'b0;
    end else begin
      if (port_first)
        record_keep <= sequence_match;
      beat_valid <= write;
      beat_bank <= {4{write}} & next_bank_busy;
      beat_header <= {2{write}} & next_header_busy;
      log_end_step <= write & port_second & ~port_stale & ~seed;
      event_framing <= port_valid & (port_second ^ port_last);
      event_seq_gap <= port_first & ~sequence_match;
      count_record <= port_first & sequence_match;
    end
  end

  // next expected sequence
  always @(posedge clk) begin
    if (reset)
      next_seq <= 48'd0;
    else if (seed)
      next_seq <= start_seq;
    else if (port_first & sequence_match)
      next_seq <= next_seq + 48'd1;
  end

  // log end L
  // The ack lanes register everything they take from L a cycle early, so only its next value leaves.
  reg [47:0] log_end;

  assign log_end_next = reset ? 48'd0 :
                        seed ? start_seq :
                        log_end_step ? log_end + 48'd1 : log_end;

  always @(posedge clk)
    log_end <= log_end_next;

endmodule
