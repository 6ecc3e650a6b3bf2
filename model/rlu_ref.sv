// Transaction-level reference model of the replication and commit unit
`timescale 1ns/1ps

package rlu_ref_pkg;

  typedef bit [47:0] seq_t;

  localparam int REPLICAS = 6;
  localparam int LOG_RECORDS = 512;
  localparam int WORDS = 8;

  // register map
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CONFIG       = 12'h004;
  localparam bit [11:0] REG_CTRL         = 12'h008;
  localparam bit [11:0] REG_STATUS       = 12'h00C;
  localparam bit [11:0] REG_START_LO     = 12'h010;
  localparam bit [11:0] REG_START_HI     = 12'h014;
  localparam bit [11:0] REG_REPLICA_EN   = 12'h018;
  localparam bit [11:0] REG_QUORUM       = 12'h01C;
  localparam bit [11:0] REG_ERR_STATUS   = 12'h020;
  localparam bit [11:0] REG_IRQ_ENABLE   = 12'h024;
  localparam bit [11:0] REG_NEXT_LO      = 12'h028;
  localparam bit [11:0] REG_NEXT_HI      = 12'h02C;
  localparam bit [11:0] REG_BASE_LO      = 12'h030;
  localparam bit [11:0] REG_BASE_HI      = 12'h034;
  localparam bit [11:0] REG_COMMIT_LO    = 12'h038;
  localparam bit [11:0] REG_COMMIT_HI    = 12'h03C;
  localparam bit [11:0] REG_FRONTIER     = 12'h040;
  localparam bit [11:0] REG_CONTEXT_BUSY = 12'h070;
  localparam bit [11:0] REG_GAP_PARKED   = 12'h074;
  localparam bit [11:0] REG_RECORD_COUNT = 12'h080;
  localparam bit [11:0] REG_COMMIT_COUNT = 12'h084;
  localparam bit [11:0] REG_RTX_COUNT    = 12'h088;
  localparam bit [11:0] REG_SNAP_CTRL    = 12'h090;
  localparam bit [11:0] REG_SNAP_0       = 12'h094;
  localparam bit [11:0] REG_SNAP_1       = 12'h098;
  localparam bit [11:0] REG_SNAP_2       = 12'h09C;

  localparam bit [31:0] ID_VALUE = 32'h524C5501;

  // error bits
  localparam int ERR_FRAMING        = 0;
  localparam int ERR_SEQ_GAP        = 1;
  localparam int ERR_ACK_AHEAD      = 2;
  localparam int ERR_GAP_INVALID    = 3;
  localparam int ERR_ACK_KIND       = 4;
  localparam int ERR_QUORUM_INVALID = 5;
  localparam int ERR_BITS           = 6;

  // Cycles after a write response until the new value is certain everywhere,
  // including commits decided under the old value that are still in flight.
  localparam int SETTLE_CYCLES = 32;

  // Commits accepted as released under a setting after it expires. The unit
  // releases at most one, into the register behind a waiting beat.
  localparam int RELEASED_SLACK = 4;

  // Cycles an error event may take to reach ERR_STATUS.
  localparam int ERROR_LAG = 8;

  // a - b as a signed 48-bit difference
  function automatic longint sdiff(seq_t a, seq_t b);
    seq_t d;
    d = a - b;
    if (d[47])
      return longint'({16'hFFFF, d});
    return longint'({16'h0000, d});
  endfunction

  function automatic seq_t seq_add(seq_t a, longint n);
    return a + seq_t'(n);
  endfunction

  function automatic bit is_config_reg(bit [11:0] address);
    return address == REG_CTRL || address == REG_START_LO || address == REG_START_HI ||
           address == REG_REPLICA_EN || address == REG_QUORUM || address == REG_ERR_STATUS ||
           address == REG_IRQ_ENABLE || address == REG_SNAP_CTRL;
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    if (address <= 12'h06C)
      return 1;
    if (address == REG_CONTEXT_BUSY || address == REG_GAP_PARKED)
      return 1;
    if (address >= REG_RECORD_COUNT && address <= REG_RTX_COUNT)
      return 1;
    if (address >= REG_SNAP_CTRL && address <= REG_SNAP_2)
      return 1;
    return 0;
  endfunction

  function automatic bit [31:0] strobe_merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  // settings that decide commits
  typedef struct {
    int       quorum;
    bit [5:0] enables;
    longint   expires;     // cycle after which the setting no longer applies, -1 while open
  } setting_t;

  // replay request as the model sees it
  typedef struct {
    int     replica;
    seq_t   first;
    longint count_low;     // records that must come
    longint count_high;    // records that may come
    longint received;
    bit     may_cancel;
    bit     orphaned;      // its replica was disabled since
    longint issued;
  } request_t;

  // one error bit
  typedef enum {ERROR_CLEAR, ERROR_SET, ERROR_MAYBE} error_state_t;

  // The bench calls the model at the edge of every transfer it sees on the
  // ports. The model can't see the pipeline, so where the interface leaves a
  // timing free it keeps a bound instead of a value. Each frontier is a range
  // [low, high], a register change opens a window in which old and new
  // settings both stand, and each error bit must, may or must not be set.
  class rlu_ref;

    // time in core cycles, advanced by the bench
    longint now;

    // writable registers as last written
    bit        ctrl_enable;
    bit [31:0] start_lo;
    bit [15:0] start_hi;
    bit [5:0]  replica_en;
    bit [2:0]  quorum;
    bit [5:0]  irq_enable;
    longint    irq_enable_changed;
    int        contexts;

    // run state
    bit        running;          // ENABLE as last written
    bit        halted;           // stopped: no commit beyond commit_floor
    longint    running_changed;  // window end of the last ENABLE change, -1 while open
    seq_t      next_seq;
    seq_t      log_end_low;      // L is at least this
    seq_t      commit_next;      // next commit expected on cmt_*
    seq_t      commit_floor;     // commits below this were possibly released under an old setting
    bit        second_beat;
    bit        record_dropped;
    seq_t      record_seq;
    logic [255:0] beat0 [seq_t];
    logic [255:0] beat1 [seq_t];

    // settings that may still decide commits
    setting_t  settings[$];

    // replicas: frontier range and stored bitmap words
    seq_t      front_low  [REPLICAS];
    seq_t      front_high [REPLICAS];
    bit        enable_open[REPLICAS];   // enable written, window still open
    bit [63:0] word_bits  [REPLICAS][WORDS];
    bit        word_valid [REPLICAS][WORDS];
    bit [41:0] word_block [REPLICAS][WORDS];

    // replays
    request_t  requests[$];

    // counters
    int unsigned record_count;
    int unsigned commit_count;
    int unsigned rtx_count;

    // error status
    error_state_t error_state[ERR_BITS];
    longint       error_time [ERR_BITS];
    bit [5:0]     clear_mask;
    longint       clear_end;        // -1 while the W1C response is pending
    bit [5:0]     clear_events;
    bit           quorum_error_open;   // raised by a write whose response is pending

    // where the model saw the bench break a rule of the interface
    string     last_error;

    function new();
      contexts = 0;
      core_reset(0);
    endfunction

    // Reset
    function void core_reset(longint cycle);
      now = cycle;
      ctrl_enable = 0;
      start_lo = 0;
      start_hi = 0;
      replica_en = 6'h3F;
      quorum = 3'd4;
      irq_enable = 0;
      irq_enable_changed = cycle;
      running = 0;
      halted = 0;
      running_changed = cycle;
      next_seq = 0;
      log_end_low = 0;
      commit_next = 0;
      commit_floor = 0;
      second_beat = 0;
      record_dropped = 0;
      record_seq = 0;
      beat0.delete();
      beat1.delete();
      settings.delete();
      settings.push_back('{quorum: 4, enables: 6'h3F, expires: -1});
      for (int r = 0; r < REPLICAS; r++) begin
        front_low[r] = 0;
        front_high[r] = 0;
        enable_open[r] = 0;
        for (int w = 0; w < WORDS; w++) begin
          word_bits[r][w] = 0;
          word_valid[r][w] = 0;
          word_block[r][w] = 0;
        end
      end
      requests.delete();
      record_count = 0;
      commit_count = 0;
      rtx_count = 0;
      for (int b = 0; b < ERR_BITS; b++) begin
        error_state[b] = ERROR_CLEAR;
        error_time[b] = 0;
      end
      clear_mask = 0;
      clear_end = 0;
      clear_events = 0;
      quorum_error_open = 0;
      last_error = "";
    endfunction

    // Time
    function void tick(longint cycle);
      now = cycle;

      // expire old settings
      for (int i = settings.size() - 2; i >= 0; i--)
        if (settings[i].expires >= 0 && settings[i].expires < now) begin
          seq_t point;
          if (quorum_point(settings[i], 1, point))
            if (sdiff(point, commit_floor) > 0) begin
              seq_t cap;
              cap = seq_add(commit_next, RELEASED_SLACK);
              commit_floor = (sdiff(point, cap) > 0) ? cap : point;
            end
          settings.delete(i);
        end

      // a replica enabled while running starts at NC, which only the bounds know
      for (int r = 0; r < REPLICAS; r++)
        if (enable_open[r]) begin
          seq_t bound;
          bound = commit_bound();
          if (sdiff(bound, front_high[r]) > 0)
            front_high[r] = bound;
        end

      // W1C window closed
      if (clear_end >= 0 && clear_mask != 0 && clear_end < now) begin
        for (int b = 0; b < ERR_BITS; b++)
          if (clear_mask[b])
            error_state[b] = clear_events[b] ? ERROR_MAYBE : ERROR_CLEAR;
        clear_mask = 0;
        clear_events = 0;
      end
    endfunction

    // Settings
    function setting_t current_setting();
      return settings[settings.size() - 1];
    endfunction

    function bit setting_settled();
      return settings.size() == 1 && settings[0].expires < 0 &&
             running_changed >= 0 && running_changed < now;
    endfunction

    // enabled in every setting that may still apply
    function bit surely_enabled(int r);
      foreach (settings[i])
        if (!settings[i].enables[r])
          return 0;
      return 1;
    endfunction

    function bit surely_disabled(int r);
      foreach (settings[i])
        if (settings[i].enables[r])
          return 0;
      return 1;
    endfunction

    function bit surely_running();
      return running && running_changed >= 0 && running_changed < now;
    endfunction

    function bit surely_stopped();
      return !running && running_changed >= 0 && running_changed < now;
    endfunction

    // Q-th highest frontier of a setting
    function bit quorum_point(setting_t setting, bit use_high, output seq_t point);
      longint offsets[$];
      seq_t origin;
      int enabled;
      origin = next_seq - 48'd4096;
      enabled = 0;
      point = commit_next;
      for (int r = 0; r < REPLICAS; r++)
        if (setting.enables[r]) begin
          enabled++;
          offsets.push_back(sdiff(use_high ? front_high[r] : front_low[r], origin));
        end
      if (setting.quorum == 0 || setting.quorum > enabled)
        return 0;
      offsets.rsort();
      point = seq_add(origin, offsets[setting.quorum - 1]);
      return 1;
    endfunction

    function bit quorum_valid(setting_t setting);
      int enabled;
      enabled = $countones(setting.enables);
      return setting.quorum != 0 && setting.quorum <= enabled;
    endfunction

    // highest commit point any live setting allows: commits stay below it
    function seq_t commit_bound();
      seq_t bound;
      bound = commit_floor;
      if (sdiff(commit_next, bound) > 0)
        bound = commit_next;
      if (halted)
        return bound;
      foreach (settings[i]) begin
        seq_t point;
        if (quorum_point(settings[i], 1, point))
          if (sdiff(point, bound) > 0)
            bound = point;
      end
      return bound;
    endfunction

    // lowest commit point: commits must reach it once traffic settles
    function seq_t commit_target();
      seq_t point;
      if (!setting_settled() || !running)
        return commit_next;
      if (!quorum_point(settings[0], 0, point))
        return commit_next;
      if (sdiff(point, commit_next) < 0)
        return commit_next;
      return point;
    endfunction

    // upper bound of the log base
    function seq_t base_bound();
      seq_t bound;
      bound = commit_bound();
      for (int r = 0; r < REPLICAS; r++)
        if (surely_enabled(r) && sdiff(front_high[r], bound) < 0)
          bound = front_high[r];
      return bound;
    endfunction

    // exact base once everything has settled
    function seq_t base_settled();
      seq_t base;
      base = commit_next;
      for (int r = 0; r < REPLICAS; r++)
        if (settings[0].enables[r] && sdiff(front_low[r], base) < 0)
          base = front_low[r];
      return base;
    endfunction

    function bit log_surely_full();
      return sdiff(next_seq, base_bound()) >= LOG_RECORDS;
    endfunction

    // Errors
    function void error_event(int b);
      if (clear_mask[b] && (clear_end < 0 || clear_end >= now))
        clear_events[b] = 1;
      if (error_state[b] != ERROR_SET) begin
        error_state[b] = ERROR_SET;
        error_time[b] = now;
      end
    endfunction

    function void error_maybe(int b);
      if (error_state[b] == ERROR_CLEAR)
        error_state[b] = ERROR_MAYBE;
    endfunction

    // bits that must and may read as 1 for a read whose address was taken at read_start
    function void error_expect(longint read_start, output bit [5:0] must, output bit [5:0] may);
      must = 0;
      may = 0;
      for (int b = 0; b < ERR_BITS; b++) begin
        bit clearing;
        clearing = clear_mask[b];
        case (error_state[b])
          ERROR_SET:
            if (!clearing && error_time[b] < read_start - ERROR_LAG)
              must[b] = 1;
            else
              may[b] = 1;
          ERROR_MAYBE:
            may[b] = 1;
          default:
            if (clearing)
              may[b] = 1;
        endcase
      end
    endfunction

    // irq when it is certain, else -1
    function int irq_expect();
      bit [5:0] must;
      bit [5:0] may;
      if (now - irq_enable_changed < SETTLE_CYCLES)
        return -1;
      error_expect(now - 2 * ERROR_LAG, must, may);
      if (((must | may) & irq_enable) == 0)
        return 0;
      if ((must & irq_enable) != 0)
        return 1;
      return -1;
    endfunction

    // Registers
    // A write opens when the master offers it and closes SETTLE_CYCLES after
    // its response, for which the bench calls write_closed.
    function void write_open(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      case (address)
        REG_CTRL: begin
          value = strobe_merge({31'b0, ctrl_enable}, data, strobe);
          if (value[0] && !ctrl_enable)
            start_run();
          else if (!value[0] && ctrl_enable)
            stop_run();
          ctrl_enable = value[0];
        end
        REG_START_LO:
          start_lo = strobe_merge(start_lo, data, strobe);
        REG_START_HI: begin
          value = strobe_merge({16'b0, start_hi}, data, strobe);
          start_hi = value[15:0];
        end
        REG_REPLICA_EN: begin
          value = strobe_merge({26'b0, replica_en}, data, strobe);
          change_setting(int'(quorum), value[5:0]);
        end
        REG_QUORUM: begin
          value = strobe_merge({29'b0, quorum}, data, strobe);
          change_setting(int'(value[2:0]), replica_en);
        end
        REG_ERR_STATUS: begin
          value = strobe_merge(32'b0, data, strobe);
          clear_mask = clear_mask | value[5:0];
          clear_end = -1;
        end
        REG_IRQ_ENABLE: begin
          value = strobe_merge({26'b0, irq_enable}, data, strobe);
          irq_enable = value[5:0];
          irq_enable_changed = now + 1000000;
        end
        default: ;
      endcase
    endfunction

    function void write_closed(bit [11:0] address);
      case (address)
        REG_CTRL: begin
          running_changed = now + SETTLE_CYCLES;
          if (!running && !halted) begin
            seq_t bound;
            seq_t cap;
            bound = commit_bound();
            cap = seq_add(commit_next, RELEASED_SLACK);
            commit_floor = (sdiff(bound, cap) > 0) ? cap : bound;
            halted = 1;
          end
        end
        REG_REPLICA_EN, REG_QUORUM: begin
          if (quorum_error_open)
            error_time[ERR_QUORUM_INVALID] = now;
          quorum_error_open = 0;
          foreach (settings[i])
            if (i < settings.size() - 1 && settings[i].expires < 0)
              settings[i].expires = now + SETTLE_CYCLES;
          for (int r = 0; r < REPLICAS; r++)
            enable_open[r] = 0;
        end
        REG_ERR_STATUS:
          clear_end = now + SETTLE_CYCLES;
        REG_IRQ_ENABLE:
          irq_enable_changed = now + SETTLE_CYCLES;
        default: ;
      endcase
    endfunction

    // a write whose outcome is unknown (lost response) settles on the value read back
    function void write_resolved(bit [11:0] address, bit [31:0] value);
      case (address)
        REG_IRQ_ENABLE: begin
          irq_enable = value[5:0];
          irq_enable_changed = now;
        end
        REG_QUORUM:
          if (value[2:0] != quorum)
            change_setting(int'(value[2:0]), replica_en);
        default: ;
      endcase
    endfunction

    function void change_setting(int new_quorum, bit [5:0] new_enables);
      setting_t previous;
      previous = current_setting();
      if (previous.quorum == new_quorum && previous.enables == new_enables)
        return;

      // disabled replicas: stored bits go, contexts end, parked requests go
      for (int r = 0; r < REPLICAS; r++)
        if (previous.enables[r] && !new_enables[r]) begin
          for (int w = 0; w < WORDS; w++)
            word_valid[r][w] = 0;
          foreach (requests[i])
            if (requests[i].replica == r) begin
              requests[i].may_cancel = 1;
              requests[i].orphaned = 1;
            end
        end

      // enabled replicas start at NC while running
      for (int r = 0; r < REPLICAS; r++)
        if (!previous.enables[r] && new_enables[r]) begin
          for (int w = 0; w < WORDS; w++)
            word_valid[r][w] = 0;
          if (running) begin
            front_low[r] = commit_next;
            front_high[r] = commit_bound();
            enable_open[r] = 1;
          end
        end

      settings[settings.size() - 1].expires = -1;
      settings.push_back('{quorum: new_quorum, enables: new_enables, expires: -1});
      quorum = new_quorum[2:0];
      replica_en = new_enables;

      // the event happens when the write takes effect, so it is dated at the response
      if (running && !quorum_valid(settings[settings.size() - 1]) && quorum_valid(previous)) begin
        error_event(ERR_QUORUM_INVALID);
        error_time[ERR_QUORUM_INVALID] = now + 1000000;
        quorum_error_open = 1;
      end
    endfunction

    // ENABLE rises: every pointer starts at START_SEQ
    function void start_run();
      seq_t start;
      setting_t setting;
      start = {start_hi, start_lo};
      running = 1;
      halted = 0;
      running_changed = -1;
      next_seq = start;
      log_end_low = start;
      commit_next = start;
      commit_floor = start;
      second_beat = 0;
      record_dropped = 0;
      setting = current_setting();
      settings.delete();
      settings.push_back('{quorum: setting.quorum, enables: setting.enables, expires: -1});
      for (int r = 0; r < REPLICAS; r++) begin
        front_low[r] = start;
        front_high[r] = start;
        enable_open[r] = 0;
        for (int w = 0; w < WORDS; w++)
          word_valid[r][w] = 0;
      end
      requests.delete();
      beat0.delete();
      beat1.delete();

      // whether a start with a bad quorum counts as the condition starting is not stated
      if (!quorum_valid(setting))
        error_maybe(ERR_QUORUM_INVALID);
    endfunction

    // ENABLE falls: the record in progress completes, contexts end, no more commits
    function void stop_run();
      running = 0;
      running_changed = -1;
      foreach (requests[i])
        requests[i].may_cancel = 1;
    endfunction

    // Ingress
    // Called for every transferred beat. Returns 1 when the beat goes out on live_*.
    function bit ingress_beat(logic [255:0] data, bit last, output bit is_second, output seq_t seq);
      is_second = second_beat;
      if (!second_beat) begin
        if (last)
          error_event(ERR_FRAMING);
        record_seq = data[47:0];
        if (data[47:0] != next_seq) begin
          error_event(ERR_SEQ_GAP);
          record_dropped = 1;
        end else begin
          record_dropped = 0;
          beat0[next_seq] = data;
          next_seq = next_seq + 1;
          record_count++;
          forget_old();
        end
        second_beat = 1;
      end else begin
        if (!last)
          error_event(ERR_FRAMING);
        if (!record_dropped)
          beat1[record_seq] = data;
        second_beat = 0;
      end
      seq = record_seq;
      return !record_dropped;
    endfunction

    // keep two log laps of data for the replay check
    function void forget_old();
      seq_t oldest;
      oldest = next_seq - 48'd1100;
      if (beat0.exists(oldest))
        beat0.delete(oldest);
      if (beat1.exists(oldest))
        beat1.delete(oldest);
    endfunction

    function bit record_known(seq_t seq);
      return beat0.exists(seq) && beat1.exists(seq);
    endfunction

    // second live beat of seq seen: seq is below L
    function void live_complete(seq_t seq);
      if (sdiff(seq + 1, log_end_low) > 0)
        log_end_low = seq + 1;
    endfunction

    // Acks
    // Called for every transferred ack beat of replica r.
    function void ack(int r, logic [127:0] data);
      bit [1:0] kind;
      kind = data[127:126];
      if (!running && running_changed >= 0 && running_changed < now) begin
        last_error = $sformatf("ack of replica %0d taken while the unit is stopped", r);
        return;
      end
      // A disabled replica's acks are dropped without error. The interface
      // doesn't say whether kinds 10 and 11 from it count as errors.
      if (surely_disabled(r)) begin
        if (kind[1])
          error_maybe(ERR_ACK_KIND);
        return;
      end
      case (kind)
        2'b00: selective_ack(r, data[47:0], data[111:48], surely_enabled(r) && !enable_open[r]);
        2'b01: gap_request(r, data[47:0], int'(data[57:48]), surely_enabled(r));
        default:
          if (surely_enabled(r))
            error_event(ERR_ACK_KIND);
          else
            error_maybe(ERR_ACK_KIND);
      endcase
    endfunction

    function void selective_ack(int r, seq_t base, bit [63:0] bitmap, bit certain);
      longint ahead;
      seq_t old_low;
      seq_t old_high;

      // ahead of L: an error, and ignored
      ahead = sdiff(base, log_end_low);
      if (ahead > 0) begin
        if (sdiff(base, next_seq) > 0) begin
          error_event(ERR_ACK_AHEAD);
          return;
        end
        // between L's bounds: either outcome
        error_maybe(ERR_ACK_AHEAD);
        certain = 0;
      end

      // bits that L may already have passed leave the outcome open
      /*verilator unroll_disable*/
      for (int i = 0; i < 64; i++)
        if (bitmap[i] && sdiff({base[47:6], 6'(i)}, log_end_low) >= 0 && sdiff({base[47:6], 6'(i)}, front_low[r]) >= 0)
          certain = 0;

      old_low = front_low[r];
      old_high = front_high[r];

      // upper bound: apply with the stored bits, against the highest L
      front_high[r] = apply_ack(r, front_high[r], base, bitmap, next_seq);

      // lower bound: cumulative part only, and only when the ack surely applies
      if (certain) begin
        if (old_low == old_high)
          front_low[r] = front_high[r];
        else if (sdiff(base, front_low[r]) > 0)
          front_low[r] = (sdiff(base, log_end_low) > 0) ? log_end_low : base;
      end
      if (sdiff(front_low[r], front_high[r]) > 0)
        front_low[r] = front_high[r];
    endfunction

    // the frontier rule on one frontier value
    function seq_t apply_ack(int r, seq_t frontier, seq_t base, bit [63:0] bitmap, seq_t log_end);
      seq_t block;
      seq_t fresh;
      int word;

      // every sequence below base is held
      fresh = frontier;
      if (sdiff(base, fresh) > 0)
        fresh = (sdiff(base, log_end) > 0) ? log_end : base;

      // bits of base's block inside [old frontier, L) are held
      block = {base[47:6], 6'b0};
      word = int'(base[8:6]);
      if (sdiff(seq_add(block, 63), frontier) >= 0 && sdiff(block, log_end) < 0) begin
        bit [63:0] keep;
        keep = bitmap;
        /*verilator unroll_disable*/
        for (int i = 0; i < 64; i++) begin
          seq_t s;
          s = seq_add(block, i);
          if (sdiff(s, frontier) < 0 || sdiff(s, log_end) >= 0)
            keep[i] = 0;
        end
        if (keep != 0) begin
          if (!word_valid[r][word] || word_block[r][word] != base[47:6]) begin
            word_bits[r][word] = 0;
            word_valid[r][word] = 1;
            word_block[r][word] = base[47:6];
          end
          word_bits[r][word] = word_bits[r][word] | keep;
        end
      end

      // run over stored bits, never beyond L
      forever begin
        int w;
        if (sdiff(fresh, log_end) >= 0)
          break;
        w = int'(fresh[8:6]);
        if (word_valid[r][w] && word_block[r][w] == fresh[47:6] && word_bits[r][w][fresh[5:0]])
          fresh = fresh + 1;
        else
          break;
      end

      // words the frontier left become invalid
      for (int w = 0; w < WORDS; w++)
        if (word_valid[r][w] && sdiff({word_block[r][w], 6'b0}, {fresh[47:6], 6'b0}) < 0)
          word_valid[r][w] = 0;
      return fresh;
    endfunction

    // Gap requests
    function void gap_request(int r, seq_t first, int count, bit certain);
      seq_t bound;
      longint low;
      longint high;

      if (count == 0 || count > LOG_RECORDS) begin
        error_event(ERR_GAP_INVALID);
        return;
      end

      // the base always lies within 512 of next, and first must be below L
      if (sdiff(first, next_seq - LOG_RECORDS) < 0 || sdiff(first, next_seq) >= 0) begin
        error_event(ERR_GAP_INVALID);
        return;
      end

      // below L's lower bound and at or above the base's upper bound: surely valid
      bound = base_bound();
      if (sdiff(first, bound) < 0 || sdiff(first, log_end_low) >= 0) begin
        error_maybe(ERR_GAP_INVALID);
        certain = 0;
      end

      low = sdiff(log_end_low, first);
      if (low < 0)
        low = 0;
      if (low > count)
        low = count;
      high = sdiff(next_seq, first);
      if (high > count)
        high = count;
      requests.push_back('{replica: r, first: first, count_low: certain ? low : 0,
                           count_high: high, received: 0, may_cancel: !certain, orphaned: 0, issued: now});
    endfunction

    // a whole record left on rtx_*
    function string replay(int r, logic [255:0] data0, logic [255:0] data1);
      seq_t seq;
      int chosen;
      seq = data0[47:0];
      if (r >= REPLICAS)
        return $sformatf("rtx_replica %0d out of range", r);
      if (!record_known(seq))
        return $sformatf("replay of sequence %0d, which is not in the log", seq);
      if (beat0[seq] !== data0)
        return $sformatf("replay of sequence %0d: first beat differs from the record", seq);
      if (beat1[seq] !== data1)
        return $sformatf("replay of sequence %0d: second beat differs from the record", seq);
      // An orphaned request gets only the records already read when its replica was disabled, so a
      // live request of the replica that waits for the same record takes it.
      chosen = -1;
      foreach (requests[i])
        if (requests[i].replica == r && requests[i].received < requests[i].count_high &&
            seq_add(requests[i].first, requests[i].received) == seq &&
            (chosen < 0 || (requests[chosen].orphaned && !requests[i].orphaned)))
          chosen = i;
      if (chosen < 0)
        return $sformatf("replay of sequence %0d to replica %0d, which no request asks for next", seq, r);
      requests[chosen].received++;
      if (requests[chosen].received >= requests[chosen].count_high)
        requests.delete(chosen);
      rtx_count++;
      return "";
    endfunction

    // requests still owed, dropping the cancelled ones
    function string replays_settled();
      string message;
      message = "";
      for (int i = requests.size() - 1; i >= 0; i--)
        if (requests[i].may_cancel || requests[i].received >= requests[i].count_low)
          requests.delete(i);
        else
          message = $sformatf("replica %0d: request %0d+%0d got %0d records",
                              requests[i].replica, requests[i].first,
                              requests[i].count_low, requests[i].received);
      return message;
    endfunction

    function int requests_open(int r);
      int count;
      count = 0;
      foreach (requests[i])
        if (requests[i].replica == r)
          count++;
      return count;
    endfunction

    // Commits
    function string commit(logic [127:0] data);
      seq_t seq;
      seq_t bound;
      seq = data[111:64];
      if (seq != commit_next)
        return $sformatf("commit of sequence %0d, expected %0d", seq, commit_next);
      if (!beat0.exists(seq))
        return $sformatf("commit of sequence %0d, which was never logged", seq);
      if (data[127:64] !== beat0[seq][63:0])
        return $sformatf("commit of sequence %0d: header %h, record header %h", seq, data[127:64], beat0[seq][63:0]);
      bound = commit_bound();
      if (sdiff(bound, seq) <= 0)
        return $sformatf("commit of sequence %0d before a quorum holds it (commit point at most %0d)", seq, bound);
      commit_next = commit_next + 1;
      commit_count++;
      return "";
    endfunction

    // Status, without LOG_FULL
    function bit [31:0] status_expect();
      return {29'b0, !quorum_valid(settings[settings.size() - 1]), 1'b0, ctrl_enable};
    endfunction

    // live_mask is REPLICA_EN as one of the live settings had it
    function bit mask_allowed(bit [5:0] mask);
      foreach (settings[i])
        if (settings[i].enables == mask)
          return 1;
      return 0;
    endfunction

    function bit frontier_exact(int r);
      return front_low[r] == front_high[r];
    endfunction

  endclass

endpackage
