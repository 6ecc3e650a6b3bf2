// Catch-up contexts, the bank-aware read scheduler and the retransmit queue.
// A granted gap request loads the lowest free context, which then replays its records from the log
// in sequence order. The scheduler reads one beat a cycle from a bank that no live write takes in
// that cycle, and keeps to one context until both beats of its record are read, so records never
// interleave. Reads are issued only against free queue space, counted from issue to transfer: the
// queue of five beats and the output register hold three records.
module rlu_catchup #(
  parameter CATCHUP_CONTEXTS = 12
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         enable,
  input  wire [5:0]   lane_enabled,

  input  wire         grant_valid,
  input  wire [2:0]   grant_replica,
  input  wire [9:0]   grant_first,
  input  wire [9:0]   grant_count,
  output wire         context_free,
  output wire         context_spare,

  output reg          catchup_read_valid,
  output reg  [1:0]   catchup_read_bank,
  output reg  [7:0]   catchup_read_addr,
  input  wire [3:0]   catchup_bank_busy,
  input  wire [255:0] catchup_read_data,

  output reg          rtx_valid,
  output reg          rtx_last,
  output reg  [2:0]   rtx_replica,
  output reg  [255:0] rtx_data,
  input  wire         rtx_ready,

  output wire [15:0]  context_busy,
  output wire [CATCHUP_CONTEXTS-1:0]    context_base,
  output wire [10*CATCHUP_CONTEXTS-1:0] context_point,
  output reg          count_rtx
);

  localparam CONTEXTS = CATCHUP_CONTEXTS;
  localparam QUEUE = 5;
  localparam [2:0] CREDITS = QUEUE + 1;

  reg  [CONTEXTS-1:0]   busy;
  wire [3*CONTEXTS-1:0] replica;
  wire [10*CONTEXTS-1:0] left;

  assign context_busy[CONTEXTS-1:0] = busy;

  generate
    if (CONTEXTS < 16) begin : g_unused_busy
      assign context_busy[15:CONTEXTS] = {(16 - CONTEXTS){1'b0}};
    end
  endgenerate

  // lowest free context takes the grant
  wire [CONTEXTS-1:0] free = ~busy;
  wire [CONTEXTS-1:0] take = free & (~free + {{(CONTEXTS - 1){1'b0}}, 1'b1});
  wire [CONTEXTS-1:0] free_after_lowest = free & ~take;

  assign context_free = |free;
  assign context_spare = |free_after_lowest;

  // scheduler state
  reg                         locked;
  reg  [CONTEXTS-1:0]         lock_select;
  reg  [CONTEXTS-1:0]         serve_after;
  reg  [2:0]                  outstanding;

  // A record starts only with room for both of its beats, so its second beat is read within the
  // bank conflicts of the next cycles, whatever rtx_ready does.
  wire credit = outstanding < CREDITS;
  wire credit_record = outstanding < CREDITS - 3'd1;

  // contexts that can start a record in the next cycle
  reg [CONTEXTS-1:0] ready_to_start;
  reg [CONTEXTS-1:0] running;
  integer index;
  integer pick_index;

  always @(*) begin
    for (index = 0; index < CONTEXTS; index = index + 1) begin
      running[index] = busy[index] & enable & lane_enabled[replica[3*index +: 3]];
      ready_to_start[index] = running[index] & ~catchup_bank_busy[context_point[10*index +: 2]];
    end
  end

  wire [CONTEXTS-1:0] start_upper = ready_to_start & serve_after;
  wire [CONTEXTS-1:0] start_pick = (|start_upper) ? start_upper : ready_to_start;
  wire [CONTEXTS-1:0] start_select = start_pick & (~start_pick + {{(CONTEXTS - 1){1'b0}}, 1'b1});

  // the locked context reads its second beat once its bank is free
  reg [9:0] lock_point;
  reg [9:0] lock_left;
  reg [2:0] lock_replica;
  reg [9:0] start_point;
  reg [2:0] start_replica;

  always @(*) begin
    lock_point = 10'd0;
    lock_left = 10'd0;
    lock_replica = 3'd0;
    start_point = 10'd0;
    start_replica = 3'd0;
    for (pick_index = 0; pick_index < CONTEXTS; pick_index = pick_index + 1) begin
      if (lock_select[pick_index]) begin
        lock_point = lock_point | context_point[10*pick_index +: 10];
        lock_left = lock_left | left[10*pick_index +: 10];
        lock_replica = lock_replica | replica[3*pick_index +: 3];
      end
      if (start_select[pick_index]) begin
        start_point = start_point | context_point[10*pick_index +: 10];
        start_replica = start_replica | replica[3*pick_index +: 3];
      end
    end
  end

  wire second_beat = locked & credit & ~catchup_bank_busy[lock_point[1:0]];
  wire first_beat = ~locked & credit_record & (|ready_to_start);

  // A context ends after its last record, and a context of a disabled replica or a stopped unit
  // ends once no record of it is half read. A stop or a disable seen in any cycle while a record is
  // half read is kept in lock_stop, so the context ends after that record even if the unit or the
  // replica is enabled again before its second beat is read. Such a context no longer counts in
  // the log base.
  reg  lock_stop;
  wire stop_seen = ~enable | ~lane_enabled[lock_replica];
  wire lock_done = second_beat & ((lock_left == 10'd1) | lock_stop | stop_seen);
  wire [CONTEXTS-1:0] ending = (~running & ~(lock_select & {CONTEXTS{locked}})) | ({CONTEXTS{lock_done}} & lock_select);

  always @(posedge clk) begin
    if (reset)
      lock_stop <= 1'b0;
    else
      lock_stop <= locked & ~second_beat & (lock_stop | stop_seen);
  end

  assign context_base = busy & ~(lock_select & {CONTEXTS{lock_stop}});

  always @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      lock_select <= {CONTEXTS{1'b0}};
      serve_after <= {CONTEXTS{1'b0}};
    end else if (first_beat) begin
      locked <= 1'b1;
      lock_select <= start_select;
      serve_after <= ~(start_select | (start_select - {{(CONTEXTS - 1){1'b0}}, 1'b1}));
    end else if (second_beat) begin
      locked <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset)
      busy <= {CONTEXTS{1'b0}};
    else
      busy <= (busy & ~ending) | ({CONTEXTS{grant_valid}} & take);
  end

  // context registers, clock gated per context
  genvar number;
  generate
    for (number = 0; number < CONTEXTS; number = number + 1) begin : g_context
      wire       load = grant_valid & take[number];
      wire       step = second_beat & lock_select[number];
      wire       context_clk;
      reg  [2:0] context_replica;
      reg  [9:0] context_next;
      reg  [9:0] context_left;

      rlu_clock_gate u_context_gate (
        .clk       (clk),
        .enable    (load | step),
        .scan_en   (scan_en),
        .gated_clk (context_clk)
      );

      always @(posedge context_clk) begin
        if (load) begin
          context_replica <= grant_replica;
          context_next <= grant_first;
          context_left <= grant_count;
        end else begin
          context_next <= context_next + 10'd1;
          context_left <= context_left - 10'd1;
        end
      end

      assign replica[3*number +: 3] = context_replica;
      assign context_point[10*number +: 10] = context_next;
      assign left[10*number +: 10] = context_left;
    end
  endgenerate

  // log read request and its tag, two cycles to the data
  wire [8:0] request_point = locked ? lock_point[8:0] : start_point[8:0];
  wire [2:0] request_replica = locked ? lock_replica : start_replica;

  reg       request_last;
  reg [2:0] request_replica_q;
  reg       tag_valid;
  reg       tag_last;
  reg [2:0] tag_replica;
  reg       arrive_valid;
  reg       arrive_last;
  reg [2:0] arrive_replica;

  always @(posedge clk) begin
    if (reset) begin
      catchup_read_valid <= 1'b0;
      tag_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      catchup_read_valid <= first_beat | second_beat;
      tag_valid <= catchup_read_valid;
      arrive_valid <= tag_valid;
    end
  end

  always @(posedge clk) begin
    catchup_read_bank <= request_point[1:0];
    catchup_read_addr <= {request_point[8:2], locked};
    request_last <= locked;
    request_replica_q <= request_replica;
    tag_last <= request_last;
    tag_replica <= request_replica_q;
    arrive_last <= tag_last;
    arrive_replica <= tag_replica;
  end

  // retransmit queue in front of the output register
  reg  [QUEUE-1:0] queue_valid;
  reg  [2:0]       queue_head;
  reg  [2:0]       queue_tail;
  wire             queue_empty = ~|queue_valid;
  wire             output_free = ~rtx_valid | rtx_ready;
  wire             from_queue = output_free & ~queue_empty;
  wire             bypass = output_free & queue_empty & arrive_valid;
  wire             enqueue = arrive_valid & ~bypass;
  wire [259:0]     arrival = {arrive_last, arrive_replica, catchup_read_data};
  wire [259:0]     queue_data [0:QUEUE-1];

  genvar entry;
  generate
    for (entry = 0; entry < QUEUE; entry = entry + 1) begin : g_entry
      // The entry at the tail is written on every arrival, also on a bypass, where it stays invalid.
      // This keeps rtx_ready out of the gate enable, because its 470 ps input budget leaves too
      // little time ahead of a gate that is clocked early for its 260 flops.
      wire         write = arrive_valid & (queue_tail == entry[2:0]);
      wire         entry_clk;
      reg  [259:0] entry_data;

      rlu_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        entry_data <= arrival;

      assign queue_data[entry] = entry_data;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      queue_valid <= {QUEUE{1'b0}};
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      queue_valid <= (queue_valid & ~({QUEUE{from_queue}} & (5'b00001 << queue_head))) | ({QUEUE{enqueue}} & (5'b00001 << queue_tail));
      if (from_queue)
        queue_head <= (queue_head == QUEUE - 1) ? 3'd0 : queue_head + 3'd1;
      if (enqueue)
        queue_tail <= (queue_tail == QUEUE - 1) ? 3'd0 : queue_tail + 3'd1;
    end
  end

  // output register
  // It holds through a mux rather than a clock gate, because its load follows rtx_ready in the same
  // cycle, and a gate would be clocked too early for that input's budget.
  wire load_output = from_queue | bypass;
  wire [259:0] output_data = from_queue ? queue_data[queue_head] : arrival;

  always @(posedge clk) begin
    if (load_output) begin
      rtx_replica <= output_data[258:256];
      rtx_data <= output_data[255:0];
    end
  end

  wire transfer = rtx_valid & rtx_ready;

  always @(posedge clk) begin
    if (reset) begin
      rtx_valid <= 1'b0;
      rtx_last <= 1'b0;
      outstanding <= 3'd0;
      count_rtx <= 1'b0;
    end else begin
      if (output_free)
        rtx_valid <= load_output;
      if (load_output)
        rtx_last <= output_data[259];
      outstanding <= outstanding + {2'd0, first_beat | second_beat} - {2'd0, transfer};
      count_rtx <= transfer & rtx_last;
    end
  end

endmodule
