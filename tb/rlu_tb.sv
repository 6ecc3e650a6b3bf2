// Self-checking top-level testbench of rlu
`timescale 1ns/1ps

`include "rlu_tb_agents.sv"

module rlu_tb;

  import rlu_ref_pkg::*;
  import rlu_tb_pkg::*;

  // Ports
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;

  logic [255:0] in_tdata;
  logic         in_tvalid;
  logic         in_tlast;
  wire          in_tready;

  wire          live_valid;
  wire          live_last;
  wire  [5:0]   live_mask;
  wire  [255:0] live_data;

  wire          rtx_valid;
  wire          rtx_last;
  wire  [2:0]   rtx_replica;
  wire  [255:0] rtx_data;
  logic         rtx_ready;

  logic         ack_valid [REPLICAS];
  logic [127:0] ack_data  [REPLICAS];
  wire          ack_ready [REPLICAS];

  logic [79:0]  ptp_time;

  wire          cmt_valid;
  wire  [127:0] cmt_data;
  logic         cmt_ready;

  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  wire          axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  logic         axil_rready;
  wire          irq;

  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  rlu dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tready    (in_tready),
    .live_valid   (live_valid),
    .live_last    (live_last),
    .live_mask    (live_mask),
    .live_data    (live_data),
    .rtx_valid    (rtx_valid),
    .rtx_last     (rtx_last),
    .rtx_replica  (rtx_replica),
    .rtx_data     (rtx_data),
    .rtx_ready    (rtx_ready),
    .ack0_valid   (ack_valid[0]),
    .ack0_data    (ack_data[0]),
    .ack0_ready   (ack_ready[0]),
    .ack1_valid   (ack_valid[1]),
    .ack1_data    (ack_data[1]),
    .ack1_ready   (ack_ready[1]),
    .ack2_valid   (ack_valid[2]),
    .ack2_data    (ack_data[2]),
    .ack2_ready   (ack_ready[2]),
    .ack3_valid   (ack_valid[3]),
    .ack3_data    (ack_data[3]),
    .ack3_ready   (ack_ready[3]),
    .ack4_valid   (ack_valid[4]),
    .ack4_data    (ack_data[4]),
    .ack4_ready   (ack_ready[4]),
    .ack5_valid   (ack_valid[5]),
    .ack5_data    (ack_data[5]),
    .ack5_ready   (ack_ready[5]),
    .ptp_time     (ptp_time),
    .cmt_valid    (cmt_valid),
    .cmt_data     (cmt_data),
    .cmt_ready    (cmt_ready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run options
  string   test_name;
  int      seed;
  bit      trace;           // +trace prints every ack and commit
  real     period_ns;
  longint  cycle_limit;

  // Bench state
  rlu_ref        model;
  replica_agent  replicas [REPLICAS];
  longint        cycle;
  bit            cfg_edge;
  logic [79:0]   ptp_history [64];
  bit [47:0]     ptp_seconds;
  bit [31:0]     ptp_nanoseconds;

  // resets as seen at the port
  localparam int RESET_ENTRY = 8;
  // from the cycle a release is seen at the port to the first edge out of reset, in core cycles
  localparam int CORE_RESET_EXIT = 3;
  localparam int CFG_RESET_EXIT = 4;
  // from the edge that first sees core_rst_n low to the last edge the core logic still runs
  localparam int CORE_RESET_REACH = 3;
  bit            core_armed;
  bit            cfg_armed;
  bit            core_port_low;
  bit            cfg_port_low;
  longint        core_reset_at;
  longint        core_release_at;
  longint        cfg_reset_at;
  longint        cfg_release_at;
  bit            core_quiet;          // outputs idle until the next start

  // record source
  bit            source_active;
  bit            source_hold;         // in_tvalid held high
  int            source_percent;
  longint        source_left;         // records still to send, -1 without end
  bit            source_second;
  logic [255:0]  source_next_beat;
  longint        source_first_taken;  // cycle of the last first beat taken
  seq_t          source_reset_seq;    // next sequence of the unit while its reset is on the way
  longint        reset_late_beats;
  longint        reset_late_seconds;
  int            inject_seq_gap;
  int            inject_framing_first;
  int            inject_framing_second;

  // live expectations
  typedef struct {
    longint       due;
    logic [255:0] data;
    bit           last;
    seq_t         seq;
  } live_beat_t;
  live_beat_t    live_expected[$];
  bit [5:0]      live_record_mask;
  longint        live_beats;
  int            live_latency_max;

  // sinks
  int            rtx_percent;
  int            cmt_percent;
  bit            rtx_second;
  logic [255:0]  rtx_first_beat;
  logic [2:0]    rtx_first_replica;
  bit            rtx_pending;
  bit            rtx_capture;         // whole records go to rtx_captured, not to the model
  logic [255:0]  rtx_held_data;
  logic          rtx_held_last;
  logic [2:0]    rtx_held_replica;
  longint        rtx_beats;
  longint        rtx_records;
  typedef struct {
    logic [2:0]   replica;
    logic [255:0] first;
    logic [255:0] second;
  } rtx_record_t;
  rtx_record_t   rtx_captured[$];
  bit            cmt_pending;
  logic [127:0]  cmt_held_data;
  longint        cmt_presented;
  longint        commit_seen_cycle [seq_t];
  longint        commit_taken_cycle [seq_t];
  longint        ack_transfer_cycle [REPLICAS];
  longint        accepted_records;
  longint        in_ready_low_cycles;

  // AXI4-Lite master
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        order;      // 0 together, 1 AW leads, 2 W leads
    int        lead;       // cfg cycles between the two
    int        id;
  } access_t;
  typedef struct {
    bit        done;
    bit        lost;
    bit [1:0]  response;
    bit [31:0] data;
    longint    opened;
    longint    address_taken;
    longint    closed;
  } result_t;
  access_t       write_queue[$];
  access_t       read_queue[$];
  result_t       results [int];
  int            access_count;
  bit            write_active;
  access_t       write_current;
  bit            write_address_done;
  bit            write_data_done;
  int            write_lead_count;
  bit            read_active;
  access_t       read_current;
  bit            read_address_done;
  int            axi_ready_percent;
  bit            b_waiting;
  bit [1:0]      b_held;
  bit            r_waiting;
  bit [33:0]     r_held;

  // Failure and pass
  bit failed;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("[%0d] BENCH FAIL: %s (test %s, seed %0d)", cycle, message, test_name, seed);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clocks: cfg_clk is core_clk divided by two with rising edges aligned
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cfg_clk = ~cfg_clk;
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // Bench initial state
  initial begin
    cycle = 0;
    cfg_edge = 0;
    failed = 0;
    // the reset test starts from whatever state the simulator gives
    core_rst_n = $test$plusargs("test=resets");
    cfg_rst_n = $test$plusargs("test=resets");
    in_tdata = 0;
    in_tvalid = 0;
    in_tlast = 0;
    rtx_ready = 0;
    cmt_ready = 0;
    for (int r = 0; r < REPLICAS; r++) begin
      ack_valid[r] = 0;
      ack_data[r] = 0;
      ack_transfer_cycle[r] = -1;
    end
    ptp_seconds = 48'h0000_6A5C_19E3;
    ptp_nanoseconds = 32'd999_990_000;
    ptp_time = {ptp_seconds, ptp_nanoseconds};
    foreach (ptp_history[i])
      ptp_history[i] = 0;
    axil_awaddr = 0;
    axil_awvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_araddr = 0;
    axil_arvalid = 0;
    axil_rready = 0;
    scan_en = 0;
    scan_in = 0;

    core_armed = 0;
    cfg_armed = 0;
    core_port_low = 0;
    cfg_port_low = 0;
    core_reset_at = -1000;
    core_release_at = -1000;
    cfg_reset_at = -1000;
    cfg_release_at = -1000;
    core_quiet = 1;

    source_active = 0;
    source_hold = 0;
    source_percent = 100;
    source_left = -1;
    source_second = 0;
    source_next_beat = 0;
    source_first_taken = -1;
    source_reset_seq = 0;
    reset_late_beats = 0;
    reset_late_seconds = 0;
    inject_seq_gap = 0;
    inject_framing_first = 0;
    inject_framing_second = 0;

    live_record_mask = 0;
    live_beats = 0;
    live_latency_max = 0;
    rtx_percent = 100;
    cmt_percent = 100;
    rtx_second = 0;
    rtx_first_beat = 0;
    rtx_first_replica = 0;
    rtx_pending = 0;
    rtx_capture = 0;
    rtx_held_data = 0;
    rtx_held_last = 0;
    rtx_held_replica = 0;
    rtx_beats = 0;
    rtx_records = 0;
    cmt_pending = 0;
    cmt_held_data = 0;
    cmt_presented = 0;
    accepted_records = 0;
    in_ready_low_cycles = 0;

    access_count = 0;
    write_active = 0;
    write_address_done = 0;
    write_data_done = 0;
    write_lead_count = 0;
    read_active = 0;
    read_address_done = 0;
    axi_ready_percent = 70;
    b_waiting = 0;
    b_held = 0;
    r_waiting = 0;
    r_held = 0;

    model = new();
    for (int r = 0; r < REPLICAS; r++)
      replicas[r] = new();
  end

  // Engine: one pass per core edge. Outputs are sampled before the edge
  // updates them and inputs are driven with non-blocking assignments.
  always @(posedge core_clk)
    engine_step();

  task automatic engine_step();
    cycle++;
    cfg_edge = cfg_clk;
    ptp_history[cycle[5:0]] = ptp_time;
    if (cycle_limit > 0 && cycle > cycle_limit)
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
    model.tick(cycle);

    watch_resets();
    watch_ingress();
    watch_live();
    watch_acks();
    watch_retransmit();
    watch_commits();
    if (cfg_edge)
      axil_step();
    watch_irq();
    watch_idle();

    drive_source();
    drive_replicas();
    drive_sinks();
    drive_time();
  endtask

  // Resets
  function automatic bit core_settling();
    return core_port_low || cycle - core_release_at < 64;
  endfunction

  function automatic bit cfg_settling();
    return cfg_port_low || cycle - cfg_release_at < 64;
  endfunction

  // Until its logic has left a reset that the bench saw, a port shows whatever its flops
  // powered up to, so the interface rules are judged only from that edge on.
  function automatic bit core_ports_armed();
    return core_armed && !core_port_low && cycle - core_release_at >= CORE_RESET_EXIT;
  endfunction

  function automatic bit cfg_ports_armed();
    return cfg_armed && !cfg_port_low && cycle - cfg_release_at >= CFG_RESET_EXIT;
  endfunction

  task automatic watch_resets();
    if (!core_rst_n && !core_port_low) begin
      core_port_low = 1;
      core_reset_at = cycle;
      core_armed = 1;
      core_quiet = 1;
      source_reset_seq = model.next_seq;
      model.core_reset(cycle);
      live_expected.delete();
      rtx_second = 0;
      rtx_pending = 0;
      cmt_pending = 0;
      for (int r = 0; r < REPLICAS; r++)
        replicas[r].restart(0);
    end else if (core_rst_n && core_port_low) begin
      core_port_low = 0;
      core_release_at = cycle;
    end

    if (cfg_edge) begin
      if (!cfg_rst_n && !cfg_port_low) begin
        cfg_port_low = 1;
        cfg_reset_at = cycle;
        cfg_armed = 1;
        axil_abandon();
      end else if (cfg_rst_n && cfg_port_low) begin
        cfg_port_low = 0;
        cfg_release_at = cycle;
      end
    end
  endtask

  // Outputs that must be idle while the core logic is in reset and until
  // software starts the unit again
  task automatic watch_idle();
    if (!core_armed)
      return;
    if (core_quiet && cycle - core_reset_at >= RESET_ENTRY) begin
      if (live_valid !== 1'b0)
        fail("live_valid while the core is in reset or not yet started");
      if (rtx_valid !== 1'b0)
        fail("rtx_valid while the core is in reset or not yet started");
      if (cmt_valid !== 1'b0)
        fail("cmt_valid while the core is in reset or not yet started");
      if (in_tready !== 1'b0)
        fail("in_tready while the core is in reset or not yet started");
      for (int r = 0; r < REPLICAS; r++)
        if (ack_ready[r] !== 1'b0)
          fail($sformatf("ack%0d_ready while the core is in reset or not yet started", r));
      if (cfg_edge && core_port_low && cfg_armed && !cfg_settling())
        if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
          fail("AXI4-Lite address or data ready while the core is in reset");
    end
    if (cfg_armed && cfg_port_low && cycle - cfg_reset_at >= RESET_ENTRY) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_bvalid !== 1'b0 ||
          axil_arready !== 1'b0 || axil_rvalid !== 1'b0 || axil_bresp !== 2'b00 ||
          axil_rresp !== 2'b00 || axil_rdata !== 32'b0)
        fail("axil_* output high while the cfg logic is in reset");
      if (irq !== 1'b0)
        fail("irq high while the cfg logic is in reset");
    end
  endtask

  function automatic bit core_checking();
    return core_ports_armed() && !core_quiet;
  endfunction

  // Ingress
  task automatic watch_ingress();
    bit forward;
    bit is_second;
    seq_t seq;
    if (!core_checking()) begin
      // Records go on until the reset acts, and every beat taken up to then is lost.
      if (core_port_low && cycle - core_reset_at <= CORE_RESET_REACH) begin
        if (in_tvalid && in_tready === 1'b1) begin
          reset_late_beats++;
          if (source_second && cycle - core_reset_at == CORE_RESET_REACH - 1)
            reset_late_seconds++;
          if (!source_second)
            source_reset_seq++;
          source_taken(source_second);
        end
        if (cycle - core_reset_at == CORE_RESET_REACH) begin
          source_second = 0;
          source_active = 0;
          in_tvalid <= 0;
        end
      end
      if (in_tvalid && in_tready === 1'b1 && core_armed && !core_port_low && cycle - core_reset_at >= RESET_ENTRY)
        fail("beat taken while the unit is not started");
      return;
    end

    // readiness as the interface states it
    if (model.second_beat && in_tready !== 1'b1 && cycle - core_release_at > 64)
      fail("in_tready low while a record's second beat is due");
    if (!model.second_beat && in_tready === 1'b1 && model.surely_stopped())
      fail("in_tready high for a first beat while ENABLE is 0");
    if (in_tvalid && in_tready !== 1'b1)
      in_ready_low_cycles++;

    if (in_tvalid && in_tready === 1'b1) begin
      if (!model.second_beat && model.log_surely_full())
        fail($sformatf("first beat of %0d taken with the log full (base at most %0d)",
                       in_tdata[47:0], model.base_bound()));
      forward = model.ingress_beat(in_tdata, in_tlast, is_second, seq);
      if (forward) begin
        live_expected.push_back('{due: cycle + 4, data: in_tdata, last: is_second, seq: seq});
        if (!is_second)
          accepted_records++;
      end
      source_taken(is_second);
    end
  endtask

  // Live egress: every beat exactly four cycles after its ingress
  task automatic watch_live();
    if (!core_checking()) begin
      live_expected.delete();
      return;
    end
    if (live_expected.size() != 0 && live_expected[0].due < cycle)
      fail($sformatf("live beat of %0d due at cycle %0d did not appear", live_expected[0].seq, live_expected[0].due));
    if (live_expected.size() != 0 && live_expected[0].due == cycle) begin
      live_beat_t beat;
      beat = live_expected.pop_front();
      if (live_valid !== 1'b1)
        fail($sformatf("live beat of %0d missing four cycles after ingress", beat.seq));
      if (live_data !== beat.data)
        fail($sformatf("live_data of %0d differs from in_tdata (low bits %h, expected %h)",
                       beat.seq, live_data[63:0], beat.data[63:0]));
      if (live_last !== beat.last)
        fail($sformatf("live_last of %0d is %b", beat.seq, live_last));
      if (!beat.last) begin
        if (!model.mask_allowed(live_mask))
          fail($sformatf("live_mask %b of %0d is not REPLICA_EN", live_mask, beat.seq));
        live_record_mask = live_mask;
      end else begin
        if (live_mask !== live_record_mask)
          fail($sformatf("live_mask of %0d changed between the beats", beat.seq));
        model.live_complete(beat.seq);
        for (int r = 0; r < REPLICAS; r++)
          if (live_mask[r])
            replicas[r].receive(beat.seq, 1);
      end
      live_beats++;
      if (live_latency_max < 4)
        live_latency_max = 4;
    end else if (live_valid !== 1'b0)
      fail("live_valid with no beat due");
  endtask

  // Acks
  task automatic watch_acks();
    for (int r = 0; r < REPLICAS; r++) begin
      if (trace && ack_valid[r] && ack_ready[r] === 1'b1)
        note($sformatf("ack%0d %h", r, ack_data[r]));
      if (ack_valid[r] && ack_ready[r] === 1'b1) begin
        ack_transfer_cycle[r] = cycle;
        if (core_checking()) begin
          model.ack(r, ack_data[r]);
          if (model.last_error != "")
            fail(model.last_error);
        end
        replicas[r].transferred();
      end
      if (core_checking() && cycle - core_release_at > 64) begin
        if (ack_ready[r] === 1'b1 && model.surely_stopped())
          fail($sformatf("ack%0d_ready high while ENABLE is 0", r));
        if (ack_ready[r] !== 1'b1 && model.surely_running() && model.surely_disabled(r))
          fail($sformatf("ack%0d_ready low for a disabled replica", r));
      end
    end
  endtask

  // Retransmit
  task automatic watch_retransmit();
    string message;
    if (!core_checking()) begin
      rtx_pending = 0;
      rtx_second = 0;
      return;
    end
    if (rtx_pending) begin
      if (rtx_valid !== 1'b1)
        fail("rtx_valid dropped before the beat was taken");
      if (rtx_data !== rtx_held_data || rtx_last !== rtx_held_last || rtx_replica !== rtx_held_replica)
        fail("rtx_* changed while waiting for rtx_ready");
    end
    if (rtx_valid === 1'b1 && rtx_ready) begin
      rtx_beats++;
      if (!rtx_second) begin
        if (rtx_last !== 1'b0)
          fail("rtx_last on the first beat of a record");
        rtx_first_beat = rtx_data;
        rtx_first_replica = rtx_replica;
        rtx_second = 1;
      end else begin
        if (rtx_last !== 1'b1)
          fail("rtx_last low on the second beat of a record");
        if (rtx_replica !== rtx_first_replica)
          fail("rtx_replica changed inside a record");
        if (rtx_capture) begin
          rtx_captured.push_back('{replica: rtx_replica, first: rtx_first_beat, second: rtx_data});
        end else begin
          message = model.replay(int'(rtx_replica), rtx_first_beat, rtx_data);
          if (message != "")
            fail(message);
          replicas[rtx_replica].receive(rtx_first_beat[47:0], 0);
        end
        rtx_records++;
        rtx_second = 0;
      end
    end
    rtx_pending = rtx_valid === 1'b1 && !rtx_ready;
    rtx_held_data = rtx_data;
    rtx_held_last = rtx_last;
    rtx_held_replica = rtx_replica;
  endtask

  // Commits
  task automatic watch_commits();
    string message;
    if (!core_checking()) begin
      cmt_pending = 0;
      return;
    end
    if (cmt_pending) begin
      if (cmt_valid !== 1'b1)
        fail("cmt_valid dropped before the beat was taken");
      if (cmt_data !== cmt_held_data)
        fail("cmt_data changed while waiting for cmt_ready");
    end else if (cmt_valid === 1'b1) begin
      logic [79:0] stamp;
      stamp = ptp_history[6'(cycle - 2)];
      if (cmt_data[63:0] !== stamp[63:0])
        fail($sformatf("commit of %0d stamped %h, ptp_time two cycles before was %h",
                       cmt_data[111:64], cmt_data[63:0], stamp[63:0]));
      message = model.commit(cmt_data);
      if (message != "")
        fail(message);
      commit_seen_cycle[cmt_data[111:64]] = cycle;
      if (trace)
        note($sformatf("commit %0d", cmt_data[111:64]));
      cmt_presented++;
    end
    if (cmt_valid === 1'b1 && cmt_ready)
      commit_taken_cycle[cmt_data[111:64]] = cycle;
    cmt_pending = cmt_valid === 1'b1 && !cmt_ready;
    cmt_held_data = cmt_data;
  endtask

  // irq is ERR_STATUS and IRQ_ENABLE, registered on cfg_clk
  task automatic watch_irq();
    int expected;
    if (!core_checking() || !cfg_armed || cfg_settling() || core_settling())
      return;
    expected = model.irq_expect();
    if (expected >= 0 && irq !== expected[0])
      fail($sformatf("irq is %b, ERR_STATUS and IRQ_ENABLE give %0d", irq, expected));
  endtask

  // Record source
  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  task automatic source_taken(bit was_second);
    source_second = !source_second;
    if (!was_second)
      source_first_taken = cycle;
    if (source_left > 0 && !was_second)
      source_left--;
    in_tvalid <= 0;
  endtask

  task automatic drive_source();
    logic [255:0] beat;
    bit last;
    if (in_tvalid && !(in_tready === 1'b1))
      return;
    if ((core_port_low && cycle - core_reset_at >= CORE_RESET_REACH) || !source_active) begin
      if (!source_second) begin
        in_tvalid <= 0;
        return;
      end
    end

    // a record once started always completes
    if (source_second) begin
      last = 1;
      if (inject_framing_second > 0) begin
        last = 0;
        inject_framing_second--;
      end
      in_tdata <= source_next_beat;
      in_tlast <= last;
      in_tvalid <= 1;
      return;
    end

    if (source_left == 0 || (!source_hold && !chance(source_percent))) begin
      in_tvalid <= 0;
      return;
    end

    // keep the source in step with the unit's own beat count
    if (model.second_beat && core_checking()) begin
      in_tdata <= random_beat();
      in_tlast <= 1;
      in_tvalid <= 1;
      source_second = 1;
      return;
    end

    beat = random_beat();
    beat[47:0] = core_port_low ? source_reset_seq : model.next_seq;
    if (inject_seq_gap > 0) begin
      beat[47:0] = model.next_seq + 48'd3;
      inject_seq_gap--;
    end
    last = 0;
    if (inject_framing_first > 0) begin
      last = 1;
      inject_framing_first--;
    end
    source_next_beat = random_beat();
    in_tdata <= beat;
    in_tlast <= last;
    in_tvalid <= 1;
  endtask

  // Replicas
  task automatic drive_replicas();
    for (int r = 0; r < REPLICAS; r++) begin
      replicas[r].step(cycle, model.log_end_low);
      ack_valid[r] <= replicas[r].port_valid;
      ack_data[r] <= replicas[r].port_data;
    end
  endtask

  // Sinks
  task automatic drive_sinks();
    rtx_ready <= chance(rtx_percent);
    cmt_ready <= chance(cmt_percent);
  endtask

  // ptp_time counts nanoseconds, one a cycle
  task automatic drive_time();
    if (ptp_nanoseconds == 32'd999_999_999) begin
      ptp_nanoseconds = 0;
      ptp_seconds = ptp_seconds + 1;
    end else
      ptp_nanoseconds = ptp_nanoseconds + 1;
    ptp_time <= {ptp_seconds, ptp_nanoseconds};
  endtask

  // AXI4-Lite master on cfg_clk
  task automatic axil_abandon();
    b_waiting = 0;
    r_waiting = 0;
    if (write_active) begin
      results[write_current.id].lost = 1;
      results[write_current.id].done = 1;
      results[write_current.id].closed = cycle;
      if (is_config_reg(write_current.address))
        model.write_closed(write_current.address);
    end
    if (read_active) begin
      results[read_current.id].lost = 1;
      results[read_current.id].done = 1;
      results[read_current.id].closed = cycle;
    end
    write_active = 0;
    read_active = 0;
    axil_awvalid <= 0;
    axil_wvalid <= 0;
    axil_bready <= 0;
    axil_arvalid <= 0;
    axil_rready <= 0;
  endtask

  task automatic axil_step();
    bit responses_armed;
    if (cfg_port_low) begin
      axil_abandon();
      return;
    end

    // responses hold until taken
    if (b_waiting && (axil_bvalid !== 1'b1 || axil_bresp !== b_held))
      fail("BVALID or BRESP changed before BREADY");
    if (r_waiting && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== r_held))
      fail("RVALID, RRESP or RDATA changed before RREADY");
    responses_armed = cfg_ports_armed();
    b_waiting = responses_armed && axil_bvalid === 1'b1 && !axil_bready;
    b_held = axil_bresp;
    r_waiting = responses_armed && axil_rvalid === 1'b1 && !axil_rready;
    r_held = {axil_rresp, axil_rdata};

    // write channel
    if (write_active) begin
      if (axil_awvalid && axil_awready === 1'b1) begin
        write_address_done = 1;
        results[write_current.id].address_taken = cycle;
      end
      if (axil_wvalid && axil_wready === 1'b1)
        write_data_done = 1;
      if (axil_bready && axil_bvalid === 1'b1) begin
        if (!write_address_done || !write_data_done)
          fail("BVALID before the write address and data were taken");
        if (axil_bresp !== 2'b00 && axil_bresp !== 2'b10)
          fail($sformatf("BRESP %b", axil_bresp));
        results[write_current.id].response = axil_bresp;
        results[write_current.id].done = 1;
        results[write_current.id].closed = cycle;
        if (is_config_reg(write_current.address))
          model.write_closed(write_current.address);
        write_active = 0;
      end
    end else if (axil_bvalid === 1'b1 && cfg_armed && !cfg_settling())
      fail("BVALID without a write");

    // read channel
    if (read_active) begin
      if (axil_arvalid && axil_arready === 1'b1) begin
        read_address_done = 1;
        results[read_current.id].address_taken = cycle;
      end
      if (axil_rready && axil_rvalid === 1'b1) begin
        if (!read_address_done)
          fail("RVALID before the read address was taken");
        if (axil_rresp !== 2'b00 && axil_rresp !== 2'b10)
          fail($sformatf("RRESP %b", axil_rresp));
        if (axil_rresp === 2'b10 && axil_rdata !== 32'b0)
          fail($sformatf("read data %h with SLVERR", axil_rdata));
        results[read_current.id].response = axil_rresp;
        results[read_current.id].data = axil_rdata;
        results[read_current.id].done = 1;
        results[read_current.id].closed = cycle;
        read_active = 0;
      end
    end else if (axil_rvalid === 1'b1 && cfg_armed && !cfg_settling())
      fail("RVALID without a read");

    // start new accesses
    if (!write_active && write_queue.size() != 0) begin
      write_current = write_queue.pop_front();
      write_active = 1;
      write_address_done = 0;
      write_data_done = 0;
      write_lead_count = 0;
      results[write_current.id].opened = cycle;
      if (is_config_reg(write_current.address))
        model.write_open(write_current.address, write_current.data, write_current.strobe);
      if (write_current.address == REG_CTRL)
        on_control_write();
    end
    if (!read_active && read_queue.size() != 0) begin
      read_current = read_queue.pop_front();
      read_active = 1;
      read_address_done = 0;
      results[read_current.id].opened = cycle;
    end

    // drive the write
    if (write_active) begin
      bit address_on;
      bit data_on;
      address_on = !write_address_done;
      data_on = !write_data_done;
      if (write_current.order == 1 && write_lead_count < write_current.lead)
        data_on = 0;
      if (write_current.order == 2 && write_lead_count < write_current.lead)
        address_on = 0;
      write_lead_count++;
      axil_awvalid <= address_on;
      axil_awaddr <= write_current.address;
      axil_wvalid <= data_on;
      axil_wdata <= write_current.data;
      axil_wstrb <= write_current.strobe;
      axil_bready <= write_address_done && write_data_done || chance(axi_ready_percent);
    end else begin
      axil_awvalid <= 0;
      axil_wvalid <= 0;
      axil_bready <= chance(50);
    end

    // drive the read
    if (read_active) begin
      axil_arvalid <= !read_address_done;
      axil_araddr <= read_current.address;
      axil_rready <= chance(axi_ready_percent);
    end else begin
      axil_arvalid <= 0;
      axil_rready <= chance(50);
    end
  endtask

  // ENABLE rising restarts the source and the replicas at START_SEQ
  task automatic on_control_write();
    if (model.running && model.running_changed < 0) begin
      core_quiet = 0;
      source_second = 0;
      in_tvalid <= 0;
      live_expected.delete();
      for (int r = 0; r < REPLICAS; r++)
        replicas[r].restart({model.start_hi, model.start_lo});
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Scenarios and their helpers live in a class so that each task is
  // compiled once instead of being inlined at every call.
  class bench;

    // Register access for tests, waiting at the falling edge
    task reg_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                              int order, int lead, output result_t result);
      int id;
      longint started;
      string kind;
      access_count++;
      id = access_count;
      results[id] = '{done: 0, lost: 0, response: 0, data: 0, opened: -1, address_taken: -1, closed: -1};
      if (write)
        write_queue.push_back('{write: 1, address: address, data: data, strobe: strobe, order: order, lead: lead, id: id});
      else
        read_queue.push_back('{write: 0, address: address, data: 0, strobe: 0, order: 0, lead: 0, id: id});
      started = cycle;
      if (write)
        kind = "write";
      else
        kind = "read";
      while (!results[id].done) begin
        @(negedge core_clk);
        if (cycle - started > 3000)
          fail($sformatf("AXI4-Lite %s of %h never answered", kind, address));
      end
      result = results[id];
      results.delete(id);
    endtask

    task write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      result_t result;
      reg_access(1, address, data, strobe, 0, 0, result);
      if (result.lost || result.response != 2'b00)
        fail($sformatf("write of %h to %h answered %b", data, address, result.response));
    endtask

    task read_register(bit [11:0] address, output bit [31:0] data);
      result_t result;
      reg_access(0, address, 0, 0, 0, 0, result);
      if (result.lost || result.response != 2'b00)
        fail($sformatf("read of %h answered %b", address, result.response));
      data = result.data;
    endtask

    task expect_register(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      read_register(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    task read_seq(bit [11:0] address, output seq_t value);
      bit [31:0] low;
      bit [31:0] high;
      read_register(address, low);
      read_register(address + 12'h4, high);
      if (high[31:16] != 0)
        fail($sformatf("reserved bits of %h read %h", address + 12'h4, high));
      value = {high[15:0], low};
    endtask

    // Reset pulses: core_rst_n for core cycles, cfg_rst_n for cfg cycles
    task core_reset_pulse(int cycles);
      @(negedge core_clk);
      core_rst_n = 0;
      repeat (cycles) @(negedge core_clk);
      core_rst_n = 1;
    endtask

    task wait_cfg_phase();
      // the next core edge is a cfg edge when cfg_clk is low now
      @(negedge core_clk);
      while (cfg_clk)
        @(negedge core_clk);
    endtask

    task cfg_reset_pulse(int cfg_cycles);
      wait_cfg_phase();
      cfg_rst_n = 0;
      repeat (2 * cfg_cycles) @(negedge core_clk);
      cfg_rst_n = 1;
    endtask

    task both_reset_pulse();
      wait_cfg_phase();
      core_rst_n = 0;
      cfg_rst_n = 0;
      repeat (16) @(negedge core_clk);
      core_rst_n = 1;
      cfg_rst_n = 1;
    endtask

    // Run set-up
    task start_unit(seq_t start, bit [5:0] enables, int quorum);
      write_register(REG_START_LO, start[31:0]);
      write_register(REG_START_HI, {16'b0, start[47:32]});
      write_register(REG_REPLICA_EN, {26'b0, enables});
      write_register(REG_QUORUM, {29'b0, 3'(quorum)});
      write_register(REG_CTRL, 32'h1);
      wait_cycles(40);
    endtask

    task stop_unit();
      write_register(REG_CTRL, 32'h0);
      wait_cycles(40);
    endtask

    task set_quorum(int quorum);
      write_register(REG_QUORUM, {29'b0, 3'(quorum)});
    endtask

    task set_replicas(bit [5:0] enables);
      bit [5:0] previous;
      previous = model.replica_en;
      write_register(REG_REPLICA_EN, {26'b0, enables});
      for (int r = 0; r < REPLICAS; r++)
        if (enables[r] && !previous[r])
          replicas[r].join_at(model.front_high[r]);
    endtask

    // Replica behaviour presets
    task replicas_manual();
      for (int r = 0; r < REPLICAS; r++) begin
        replicas[r].automatic_acks = 0;
        replicas[r].automatic_gaps = 0;
        replicas[r].loss_percent = 0;
      end
    endtask

    task replicas_clean();
      for (int r = 0; r < REPLICAS; r++) begin
        replicas[r].claim(model.front_low[r]);
        replicas[r].automatic_acks = 1;
        replicas[r].automatic_gaps = 1;
        replicas[r].selective = 0;
        replicas[r].hold = 0;
        replicas[r].loss_percent = 0;
        replicas[r].burst_left = 0;
        replicas[r].ack_every = 1;
        replicas[r].gap_wait = 12;
        replicas[r].stale_percent = 0;
        replicas[r].duplicate_percent = 0;
        replicas[r].ack_due = 1;
      end
    endtask

    task send_beat(int r, logic [127:0] beat);
      replicas[r].push(beat);
    endtask

    task send_ack(int r, seq_t base, bit [63:0] bitmap = 0);
      replicas[r].push(ack_beat(base, bitmap));
    endtask

    task send_gap(int r, seq_t first, int count);
      replicas[r].push(gap_beat(first, count));
    endtask

    // wait until every scripted beat has left
    task scripts_drain(int limit = 2000);
      longint started;
      bit busy;
      started = cycle;
      forever begin
        busy = 0;
        for (int r = 0; r < REPLICAS; r++)
          if (replicas[r].script.size() != 0 || (replicas[r].port_valid && !replicas[r].automatic_acks))
            busy = 1;
        if (!busy)
          break;
        if (cycle - started > limit)
          fail("scripted ack beats not taken");
        @(negedge core_clk);
      end
    endtask

    // send count records and wait until they are out on live_*
    task send_records(int count, int limit = 20000);
      longint started;
      source_left = count;
      source_active = 1;
      started = cycle;
      while (source_left != 0 || source_second || in_tvalid) begin
        @(negedge core_clk);
        if (cycle - started > limit)
          fail($sformatf("ingress took %0d of %0d records", count - source_left, count));
      end
      source_active = 0;
      source_left = -1;
      wait_cycles(8);
    endtask

    // Quiescence: stop ingress, let every replica catch up and every commit
    // leave, then compare the registers with the model
    task settle(string what, int limit = 20000);
      longint started;
      bit done;
      source_active = 0;
      source_hold = 0;
      replicas_clean();
      rtx_percent = 100;
      cmt_percent = 100;
      started = cycle;
      while (source_second || in_tvalid) begin
        @(negedge core_clk);
        if (cycle - started > limit)
          fail($sformatf("%s: a record beat was never taken", what));
      end
      wait_cycles(10);
      replicas_clean();
      started = cycle;
      forever begin
        done = model.setting_settled() && model.surely_running();
        for (int r = 0; r < REPLICAS; r++)
          if (model.surely_enabled(r)) begin
            if (replicas[r].contiguous != model.next_seq || model.front_low[r] != model.next_seq)
              done = 0;
            if (replicas[r].port_valid || replicas[r].script.size() != 0)
              done = 0;
          end
        if (model.commit_next != model.commit_target())
          done = 0;
        if (done)
          break;

        // an ack sent inside a settings window only bounds the frontier, so ask again
        if ((cycle - started) % 32 == 31)
          for (int r = 0; r < REPLICAS; r++)
            if (model.front_low[r] != model.next_seq)
              replicas[r].ack_due = 1;
        if (cycle - started > limit) begin
          for (int r = 0; r < REPLICAS; r++)
            note($sformatf("replica %0d: holds below %0d, model frontier %0d..%0d, requests %0d",
                           r, replicas[r].contiguous, model.front_low[r], model.front_high[r], model.requests_open(r)));
          fail($sformatf("%s: no quiescence (next %0d, commits at %0d, target %0d)",
                         what, model.next_seq, model.commit_next, model.commit_target()));
        end
        @(negedge core_clk);
      end
      wait_cycles(64);
      check_state(what);
    endtask

    // registers against the model, once settled
    task check_state(string what);
      seq_t value;
      bit [31:0] word;
      string message;
      longint read_start;

      message = model.replays_settled();
      if (message != "")
        fail($sformatf("%s: replay incomplete, %s", what, message));
      if (rtx_valid === 1'b1 || cmt_valid === 1'b1)
        fail($sformatf("%s: beats still offered after quiescence", what));

      read_seq(REG_NEXT_LO, value);
      if (value != model.next_seq)
        fail($sformatf("%s: NEXT_SEQ %0d, expected %0d", what, value, model.next_seq));
      read_seq(REG_BASE_LO, value);
      if (value != model.base_settled())
        fail($sformatf("%s: BASE %0d, expected %0d", what, value, model.base_settled()));
      read_seq(REG_COMMIT_LO, value);
      if (value != model.commit_next)
        fail($sformatf("%s: COMMIT_SEQ %0d, expected %0d", what, value, model.commit_next));
      for (int r = 0; r < REPLICAS; r++)
        if (model.surely_enabled(r)) begin
          read_seq(REG_FRONTIER + 12'(8 * r), value);
          if (sdiff(value, model.front_low[r]) < 0 || sdiff(value, model.front_high[r]) > 0)
            fail($sformatf("%s: FRONTIER(%0d) %0d, expected %0d..%0d", what, r, value,
                           model.front_low[r], model.front_high[r]));
        end
      expect_register(REG_RECORD_COUNT, model.record_count, what);
      expect_register(REG_COMMIT_COUNT, model.commit_count, what);
      expect_register(REG_RTX_COUNT, model.rtx_count, what);
      expect_register(REG_CONTEXT_BUSY, 0, what);
      expect_register(REG_GAP_PARKED, 0, what);
      expect_register(REG_REPLICA_EN, {26'b0, model.replica_en}, what);
      expect_register(REG_QUORUM, {29'b0, model.quorum}, what);
      expect_register(REG_IRQ_ENABLE, {26'b0, model.irq_enable}, what);
      expect_register(REG_CTRL, {31'b0, model.ctrl_enable}, what);
      word = model.status_expect();
      word[1] = sdiff(model.next_seq, model.base_settled()) >= LOG_RECORDS;
      expect_register(REG_STATUS, word, what);
      read_start = cycle;
      read_register(REG_ERR_STATUS, word);
      check_errors(word, read_start, what);
    endtask

    task check_errors(bit [31:0] value, longint read_start, string what);
      bit [5:0] must;
      bit [5:0] may;
      model.error_expect(read_start, must, may);
      if (value[31:6] != 0)
        fail($sformatf("%s: ERR_STATUS reserved bits %h", what, value));
      if ((value[5:0] & must) != must || (value[5:0] & ~(must | may)) != 0)
        fail($sformatf("%s: ERR_STATUS %b, must have %b, may have %b", what, value[5:0], must, may));
    endtask

    task read_errors(string what, output bit [5:0] value);
      bit [31:0] word;
      longint read_start;
      read_start = cycle;
      read_register(REG_ERR_STATUS, word);
      check_errors(word, read_start, what);
      value = word[5:0];
    endtask

    task clear_errors(bit [5:0] bits);
      write_register(REG_ERR_STATUS, {26'b0, bits});
    endtask

    // reads CONFIG and keeps the context count
    task read_config();
      bit [31:0] word;
      expect_register(REG_ID, ID_VALUE, "ID");
      read_register(REG_CONFIG, word);
      if (word[15:8] != 6 || word[31:16] != 512 || word[7:0] < 8 || word[7:0] > 16)
        fail($sformatf("CONFIG reads %h", word));
      model.contexts = word[7:0];
    endtask

    // first reset of a run
    task power_on();
      core_rst_n = 0;
      cfg_rst_n = 0;
      wait_cycles(24);
      wait_cfg_phase();
      core_rst_n = 1;
      cfg_rst_n = 1;
      wait_cycles(16);
      read_config();
    endtask

    `include "rlu_tb_tests.sv"

  endclass

  // Main
  initial begin
    bench scenarios;
    test_name = "workload";
    seed = 1;
    cycle_limit = 400000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, core_clk %0.6f ns", test_name, seed, period_ns));
    wait_cycles(1);
    scenarios = new();
    scenarios.run_test(test_name);
    note($sformatf("%0d cycles, %0d records, %0d commits, %0d replayed",
                   cycle, model.record_count, model.commit_count, model.rtx_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
