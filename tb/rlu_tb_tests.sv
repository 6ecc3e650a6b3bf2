// Test scenarios of rlu_tb, included inside its bench class

    // Round-robin service bounds an ack's wait at its port while all six
    // replicas have bitmap jobs: five jobs of other replicas go first, one
    // a cycle, then come the lane cycle, the four cycles of its own job and
    // the port register. The longest wait seen is 9 cycles.
    localparam int JOB_WAIT_LIMIT = 12;

    // Figures
    real    figure_cycles_per_record;
    real    figure_cycles_per_rtx_beat;
    int     figure_commit_latency;
    longint start_d5;

    // Helpers
    function seq_t random_start();
      seq_t start;
      start = {16'($urandom), 32'($urandom)};
      start[47:44] = 4'h1;
      return start;
    endfunction

    // the usual replica mix: cumulative and selective acks, a little loss
    task replicas_mix(int loss);
      replicas_clean();
      replicas[1].ack_every = 2;
      replicas[1].loss_percent = loss;
      replicas[2].selective = 1;
      replicas[2].loss_percent = 2 * loss;
      replicas[2].stale_percent = 20;
      replicas[3].selective = 1;
      replicas[3].loss_percent = loss;
      replicas[3].duplicate_percent = 10;
      replicas[4].loss_percent = loss;
      replicas[4].ack_every = 3;
      replicas[5].selective = 1;
      replicas[5].loss_percent = loss;
      for (int r = 0; r < REPLICAS; r++) begin
        replicas[r].gap_wait = 16;
        replicas[r].max_requests = 2;
      end
    endtask

    task replica_passive(int r);
      replicas[r].automatic_acks = 0;
      replicas[r].automatic_gaps = 0;
    endtask

    task replica_active(int r);
      replicas[r].automatic_acks = 1;
      replicas[r].automatic_gaps = 1;
      replicas[r].ack_due = 1;
    endtask

    // one commit of seq must appear within limit cycles
    task wait_commit(seq_t seq, int limit, string what);
      longint started;
      started = cycle;
      while (!commit_seen_cycle.exists(seq)) begin
        if (cycle - started > limit)
          fail($sformatf("%s: commit of %0d not released", what, seq));
        @(negedge core_clk);
      end
    endtask

    // no commit at or beyond seq during count cycles
    task expect_no_commit(seq_t seq, int count, string what);
      repeat (count) begin
        @(negedge core_clk);
        if (sdiff(model.commit_next, seq) > 0)
          fail($sformatf("%s: commit of %0d released", what, seq));
      end
    endtask

    task expect_frontier(int r, seq_t expected, string what);
      seq_t value;
      read_seq(REG_FRONTIER + 12'(8 * r), value);
      if (value != expected)
        fail($sformatf("%s: FRONTIER(%0d) %0d, expected %0d", what, r, value, expected));
    endtask

    // bits low to high of a block, as an ack bitmap
    function bit [63:0] block_bits(int low, int high);
      bit [63:0] value;
      value = 0;
      for (int i = low; i <= high; i++)
        value[i] = 1;
      return value;
    endfunction

    task send_all(seq_t base, bit [63:0] bitmap = 0);
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, base, bitmap);
    endtask

    task expect_frontiers(seq_t expected, string what);
      for (int r = 0; r < REPLICAS; r++)
        expect_frontier(r, expected, what);
    endtask

    task figure(string name, string value);
      $display("FIGURE %s %s", name, value);
    endtask

    // Workload: sustained load, and replays under load
    task test_workload();
      seq_t start;
      longint first_records;
      longint first_cycle;
      longint window;
      longint records;
      longint beats_before;
      longint first_beat;
      longint last_beat;
      longint beats;
      longint low_before;
      bit [31:0] busy;

      power_on();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_mix(1);
      cmt_percent = 90;
      rtx_percent = 90;
      source_hold = 1;
      source_active = 1;
      wait_cycles(600);

      // throughput with in_tvalid held high
      window = 3000;
      first_records = accepted_records;
      first_cycle = cycle;
      low_before = in_ready_low_cycles;
      wait_cycles(int'(window));
      records = accepted_records - first_records;
      figure_cycles_per_record = real'(window) / real'(records);
      figure("cycles_per_record", $sformatf("%0.3f", figure_cycles_per_record));
      if (figure_cycles_per_record > 2.0)
        fail($sformatf("%0d records in %0d cycles with in_tvalid high (%0d cycles not ready)",
                       records, window, in_ready_low_cycles - low_before));

      // replays from four contexts while live stays full
      for (int r = 0; r < REPLICAS; r++)
        replicas[r].loss_percent = 0;
      rtx_percent = 100;
      wait_cycles(300);
      replicas[1].burst_left = 48;
      wait_cycles(10);
      replicas[2].burst_left = 48;
      wait_cycles(10);
      replicas[4].burst_left = 48;
      wait_cycles(10);
      replicas[5].burst_left = 48;
      while (model.requests.size() < 3) begin
        @(negedge core_clk);
        if (cycle - first_cycle > 20000)
          fail("replicas never asked for their lost bursts");
      end
      beats_before = rtx_beats;
      first_beat = -1;
      last_beat = -1;
      low_before = in_ready_low_cycles;
      read_register(REG_CONTEXT_BUSY, busy);
      beats_before = rtx_beats;
      while (model.requests.size() >= 2) begin
        @(negedge core_clk);
        if (rtx_beats != beats_before && first_beat < 0) begin
          first_beat = cycle;
          beats_before = rtx_beats - 1;
        end
        if (first_beat >= 0)
          last_beat = cycle;
        if (cycle - first_cycle > 40000)
          fail("replays under live load never finished");
      end
      beats = rtx_beats - beats_before;
      if (beats <= 0)
        fail("no retransmit beat while contexts replayed");
      figure_cycles_per_rtx_beat = real'(last_beat - first_beat + 1) / real'(beats);
      note($sformatf("%0d retransmit beats in %0d cycles, CONTEXT_BUSY %h, in_tready low %0d cycles",
                     beats, last_beat - first_beat + 1, busy, in_ready_low_cycles - low_before));
      figure("cycles_per_rtx_beat", $sformatf("%0.3f", figure_cycles_per_rtx_beat));
      if (figure_cycles_per_rtx_beat > 2.0)
        fail("retransmit slower than one beat per two cycles under full live load");
      if (in_ready_low_cycles != low_before)
        fail("live load was not full while measuring the retransmit rate");

      // mixed traffic for the power activity: full ingress, losses and replays,
      // sinks that stall now and then, a mid-run quorum change
      replicas_mix(1);
      cmt_percent = 90;
      rtx_percent = 90;
      wait_cycles(4000);
      set_quorum(5);
      wait_cycles(4000);
      set_quorum(4);
      source_hold = 0;
      settle("workload");
    endtask

    // D3 and D12: commit backlogs under full live load
    task test_backlog();
      seq_t start;
      seq_t target;
      seq_t first_commit;
      longint backlog;
      longint release_cycle;
      longint drain_start;
      longint drain_cycles;
      bit [31:0] status;

      power_on();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_mix(0);
      rtx_percent = 100;
      cmt_percent = 100;
      source_hold = 1;
      source_active = 1;
      wait_cycles(400);

      // D3: three replicas held back 200 cycles at QUORUM 4
      for (int r = 0; r < 3; r++)
        replicas[r].hold = 1;
      wait_cycles(200);
      release_cycle = cycle;
      for (int r = 0; r < 3; r++) begin
        replicas[r].hold = 0;
        replicas[r].ack_due = 1;
      end
      while (ack_transfer_cycle[0] <= release_cycle || ack_transfer_cycle[1] <= release_cycle ||
             ack_transfer_cycle[2] <= release_cycle)
        @(negedge core_clk);
      target = model.commit_target();
      first_commit = model.commit_next;
      backlog = sdiff(target, first_commit);
      while (sdiff(model.commit_next, target) < 0) begin
        @(negedge core_clk);
        if (cycle - release_cycle > 2000)
          fail("commit backlog did not drain");
      end
      drain_start = commit_seen_cycle[first_commit];
      drain_cycles = commit_seen_cycle[target - 1] - drain_start + 1;
      note($sformatf("backlog of %0d commits drained in %0d cycles", backlog, drain_cycles));
      figure("commit_drain_cycles_per_commit", $sformatf("%0.3f", real'(drain_cycles) / real'(backlog)));
      if (backlog < 50)
        fail($sformatf("backlog of only %0d commits built up", backlog));
      if (drain_cycles > backlog + backlog / 10 + 4)
        fail("commit backlog drains slower than one commit per cycle under full live load");

      // D12: commits held back until every frontier sits 512 above the base
      wait_cycles(200);
      cmt_percent = 0;
      wait_cycles(1300);
      read_register(REG_STATUS, status);
      if (status[1] != 1'b1)
        fail("log not full with commits held back");
      if (sdiff(model.next_seq, model.commit_next) < LOG_RECORDS - 8)
        fail("commits held back, but the log filled from somewhere else");
      for (int r = 0; r < REPLICAS; r++) begin
        if (!model.frontier_exact(r))
          fail($sformatf("commits held back: replica %0d's frontier is not settled", r));
        expect_frontier(r, model.front_low[r], "commits held back");
      end
      if (model.front_low[0] != model.next_seq)
        fail("commits held back: replica 0 is not at the log end");
      release_cycle = cycle;
      first_commit = model.commit_next;
      cmt_percent = 100;
      while (sdiff(model.commit_next, first_commit + 48'd400) < 0) begin
        @(negedge core_clk);
        if (cycle - release_cycle > 3000)
          fail("commits did not resume after being held back");
      end
      drain_cycles = commit_seen_cycle[first_commit + 48'd399] - commit_seen_cycle[first_commit];
      note($sformatf("400 held commits left in %0d cycles", drain_cycles));
      if (drain_cycles > 440)
        fail("held commits drain slower than one per cycle");

      source_hold = 0;
      settle("backlog");
    endtask

    // Latency: live path, and ack to commit without contention (D1)
    task measure_commit(int quorum, int completing, bit together, string what);
      seq_t seq;
      int latency;
      send_records(1);
      seq = model.next_seq - 1;
      if (together) begin
        for (int r = 0; r < REPLICAS; r++)
          send_ack(r, seq + 1);
      end else begin
        int others;
        others = 0;
        for (int r = 0; r < REPLICAS && others < quorum - 1; r++)
          if (r != completing) begin
            send_ack(r, seq + 1);
            others++;
          end
        scripts_drain();
        expect_no_commit(seq, 30, what);
        send_ack(completing, seq + 1);
      end
      scripts_drain();
      if (together)
        for (int r = 1; r < REPLICAS; r++)
          if (ack_transfer_cycle[r] != ack_transfer_cycle[0])
            fail($sformatf("%s: six acks offered together were not all taken in one cycle", what));
      wait_commit(seq, 200, what);
      latency = int'(commit_seen_cycle[seq] - ack_transfer_cycle[completing]);
      note($sformatf("%s: commit %0d cycles after the ack", what, latency));
      if (latency > figure_commit_latency)
        figure_commit_latency = latency;
      if (latency > 12)
        fail($sformatf("%s: commit latency %0d cycles", what, latency));

      // catch every replica up
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, seq + 1);
      scripts_drain();
      wait_cycles(30);
    endtask

    // Every replica repeats an ack that becomes a merge job, which keeps the
    // bitmap pipeline busy. Jobs are served round-robin by replica, so no
    // replica may be starved at its port.
    task job_fairness();
      seq_t x;
      int position;
      int waiting [REPLICAS];
      int longest [REPLICAS];
      int taken [REPLICAS];
      longint started;
      bit busy;

      set_quorum(4);
      wait_cycles(40);
      x = model.next_seq;
      if (x[5:0] > 6'd56)
        x = {x[47:6], 6'b0} + 48'd64;
      fill_to(x + 48'd8);
      all_ack(x);
      wait_cycles(20);
      position = int'(x[5:0]);
      for (int r = 0; r < REPLICAS; r++) begin
        waiting[r] = 0;
        longest[r] = 0;
        taken[r] = replicas[r].transfers;
        for (int k = 0; k < 40; k++)
          send_ack(r, x, block_bits(position + 1, position + 3));
      end

      started = cycle;
      forever begin
        @(negedge core_clk);
        busy = 0;
        for (int r = 0; r < REPLICAS; r++) begin
          if (ack_valid[r] && ack_ready[r] !== 1'b1) begin
            waiting[r]++;
            if (waiting[r] > longest[r])
              longest[r] = waiting[r];
          end else
            waiting[r] = 0;
          if (replicas[r].script.size() != 0 || replicas[r].port_valid)
            busy = 1;
        end
        if (!busy)
          break;
        if (cycle - started > 3000)
          fail("bitmap jobs: repeated acks not taken in 3,000 cycles");
      end
      for (int r = 0; r < REPLICAS; r++) begin
        note($sformatf("replica %0d: %0d acks, longest wait at the port %0d cycles",
                       r, replicas[r].transfers - taken[r], longest[r]));
        if (longest[r] > JOB_WAIT_LIMIT)
          fail($sformatf("bitmap jobs: replica %0d waited %0d cycles at its port", r, longest[r]));
      end
      expect_frontiers(x, "repeated merge jobs");
      all_ack(x + 48'd8);
      wait_cycles(30);
    endtask

    task test_latency();
      seq_t start;
      seq_t seq;
      int latency;
      power_on();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_manual();
      cmt_percent = 100;
      rtx_percent = 100;
      figure_commit_latency = 0;

      send_records(8);
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, model.next_seq);
      scripts_drain();
      wait_commit(model.next_seq - 1, 100, "warm-up");
      wait_cycles(20);

      // six simultaneous acks at every quorum
      for (int quorum = 1; quorum <= REPLICAS; quorum++) begin
        set_quorum(quorum);
        wait_cycles(40);
        measure_commit(quorum, 0, 1, $sformatf("six acks at QUORUM %0d", quorum));
      end

      // each replica completing a quorum of four
      set_quorum(4);
      wait_cycles(40);
      for (int r = 0; r < REPLICAS; r++)
        measure_commit(4, r, 0, $sformatf("replica %0d completes QUORUM 4", r));

      // a cumulative ack whose frontier word still holds bits stored below it
      set_quorum(1);
      wait_cycles(40);
      if (model.next_seq[5:0] > 6'd56) begin
        send_records(64 - int'(model.next_seq[5:0]));
        for (int r = 0; r < REPLICAS; r++)
          send_ack(r, model.next_seq);
        scripts_drain();
        wait_cycles(40);
      end
      seq = model.next_seq;
      send_records(4);
      send_ack(0, seq, 64'(64'hE << seq[5:0]));
      scripts_drain();
      wait_cycles(30);
      send_ack(0, seq + 48'd1);
      scripts_drain();
      wait_commit(seq + 48'd3, 100, "ack through the bitmap pipeline");
      note($sformatf("commit %0d cycles after an ack that runs over stored bits (not a fast ack)",
                     commit_seen_cycle[seq] - ack_transfer_cycle[0]));
      wait_cycles(20);
      send_records(1);
      send_ack(0, seq + 48'd5);
      scripts_drain();
      wait_commit(seq + 48'd4, 100, "ack in a word with older stored bits");
      latency = int'(commit_seen_cycle[seq + 48'd4] - ack_transfer_cycle[0]);
      note($sformatf("commit %0d cycles after an ack in a word with older stored bits", latency));
      if (latency > figure_commit_latency)
        figure_commit_latency = latency;
      if (latency > 12)
        fail($sformatf("commit latency %0d cycles after an ack in a word with older stored bits", latency));
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, seq + 48'd5);
      scripts_drain();
      set_quorum(4);
      wait_cycles(40);

      job_fairness();

      // a commit waiting on cmt_ready keeps its beat and stamp
      cmt_percent = 0;
      send_records(1);
      seq = model.next_seq - 1;
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, seq + 1);
      scripts_drain();
      wait_commit(seq, 100, "held commit");
      wait_cycles(60);
      cmt_percent = 100;
      wait_cycles(20);

      figure("live_latency_cycles", $sformatf("%0d", live_latency_max));
      figure("commit_latency_cycles", $sformatf("%0d", figure_commit_latency));
      if (live_beats == 0)
        fail("no live beat seen");
      settle("latency");
    endtask

    // Registers, errors and irq
    task check_reset_values(string what);
      expect_register(REG_ID, ID_VALUE, what);
      expect_register(REG_CTRL, 0, what);
      expect_register(REG_STATUS, 0, what);
      expect_register(REG_START_LO, 0, what);
      expect_register(REG_START_HI, 0, what);
      expect_register(REG_REPLICA_EN, 32'h3F, what);
      expect_register(REG_QUORUM, 32'h4, what);
      expect_register(REG_ERR_STATUS, 0, what);
      expect_register(REG_IRQ_ENABLE, 0, what);
      expect_register(REG_NEXT_LO, 0, what);
      expect_register(REG_NEXT_HI, 0, what);
      expect_register(REG_BASE_LO, 0, what);
      expect_register(REG_BASE_HI, 0, what);
      expect_register(REG_COMMIT_LO, 0, what);
      expect_register(REG_COMMIT_HI, 0, what);
      for (int r = 0; r < REPLICAS; r++) begin
        expect_register(REG_FRONTIER + 12'(8 * r), 0, what);
        expect_register(REG_FRONTIER + 12'(8 * r + 4), 0, what);
      end
      expect_register(REG_CONTEXT_BUSY, 0, what);
      expect_register(REG_GAP_PARKED, 0, what);
      expect_register(REG_RECORD_COUNT, 0, what);
      expect_register(REG_COMMIT_COUNT, 0, what);
      expect_register(REG_RTX_COUNT, 0, what);
      expect_register(REG_SNAP_CTRL, 0, what);
    endtask

    task check_snapshot(string what);
      result_t result;
      bit [31:0] word0;
      bit [31:0] word1;
      bit [31:0] word2;
      logic [79:0] snapshot;
      bit found;
      reg_access(1, REG_SNAP_CTRL, 32'h1, 4'hF, 0, 0, result);
      if (result.response != 2'b00)
        fail("PTP_SNAP_CTRL write refused");
      if (result.closed - result.address_taken > 60)
        fail("PTP_SNAP_CTRL write took longer than the time history kept");
      read_register(REG_SNAP_0, word0);
      read_register(REG_SNAP_1, word1);
      read_register(REG_SNAP_2, word2);
      if (word2[31:16] != 0)
        fail("PTP_SNAP_2 reserved bits set");
      snapshot = {word2[15:0], word1, word0};
      found = 0;
      for (longint t = result.address_taken; t <= result.closed; t++)
        if (cycle - t < 60 && ptp_history[6'(t)] == snapshot)
          found = 1;
      if (!found)
        fail($sformatf("%s: snapshot %h is not ptp_time between the write's address and response", what, snapshot));
      expect_register(REG_SNAP_CTRL, 0, what);
    endtask

    // error through ERR_STATUS, IRQ_ENABLE and irq
    task check_error_bit(int bit_index, string what);
      bit [5:0] value;
      wait_cycles(30);
      read_errors(what, value);
      if (!value[bit_index])
        fail($sformatf("%s: ERR_STATUS bit %0d not set", what, bit_index));
      write_register(REG_IRQ_ENABLE, 32'(1 << bit_index));
      wait_cycles(50);
      if (irq !== 1'b1)
        fail($sformatf("%s: irq low with the bit set and enabled", what));
      write_register(REG_IRQ_ENABLE, 32'(6'h3F & ~(1 << bit_index)));
      wait_cycles(50);
      if (irq !== 1'b0 && (value & ~(6'(1) << bit_index)) == 0)
        fail($sformatf("%s: irq high with only a disabled bit set", what));
      write_register(REG_IRQ_ENABLE, 32'h3F);
      clear_errors(6'h3F);
      wait_cycles(50);
      read_errors({what, " after W1C"}, value);
      if (value != 0)
        fail($sformatf("%s: ERR_STATUS %b after W1C", what, value));
      if (irq !== 1'b0)
        fail($sformatf("%s: irq high after W1C", what));
      write_register(REG_IRQ_ENABLE, 0);
    endtask

    task test_regs();
      seq_t start;
      result_t result;
      result_t result_read;
      bit [11:0] unmapped [6] = '{12'h078, 12'h07C, 12'h08C, 12'h0A0, 12'h100, 12'hFFC};

      power_on();
      check_reset_values("after reset");

      // byte strobes and reserved bits
      write_register(REG_START_LO, 32'h1122_3344);
      write_register(REG_START_LO, 32'hAABB_CCDD, 4'b0101);
      expect_register(REG_START_LO, 32'h11BB_33DD, "START_SEQ_LO strobes");
      write_register(REG_START_HI, 32'hFFFF_FFFF, 4'b0001);
      expect_register(REG_START_HI, 32'h0000_00FF, "START_SEQ_HI strobes");
      write_register(REG_START_HI, 32'hFFFF_1234, 4'b1110);
      expect_register(REG_START_HI, 32'h0000_12FF, "START_SEQ_HI reserved bits");
      write_register(REG_REPLICA_EN, 32'hFFFF_FFC5);
      expect_register(REG_REPLICA_EN, 32'h05, "REPLICA_EN reserved bits");
      write_register(REG_REPLICA_EN, 32'h3A, 4'b0000);
      expect_register(REG_REPLICA_EN, 32'h05, "REPLICA_EN without strobes");
      write_register(REG_REPLICA_EN, 32'h3F);
      write_register(REG_QUORUM, 32'hFFFF_FFFA);
      expect_register(REG_QUORUM, 32'h2, "QUORUM reserved bits");
      write_register(REG_QUORUM, 32'h7);
      write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_register(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE reserved bits");
      write_register(REG_IRQ_ENABLE, 0);
      write_register(REG_CTRL, 32'hFFFF_FFFE);
      expect_register(REG_CTRL, 0, "CTRL reserved bits");

      // read-only registers ignore writes with OKAY
      write_register(REG_ID, 32'h0);
      write_register(REG_CONFIG, 32'h0);
      write_register(REG_NEXT_LO, 32'h1234);
      write_register(REG_RECORD_COUNT, 32'h55);
      write_register(REG_STATUS, 32'h7);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      expect_register(REG_NEXT_LO, 0, "NEXT_SEQ_LO after a write");
      expect_register(REG_RECORD_COUNT, 0, "RECORD_COUNT after a write");
      expect_register(REG_STATUS, 32'h4, "STATUS after a write");
      write_register(REG_QUORUM, 32'h4);
      expect_register(REG_STATUS, 0, "STATUS with a valid quorum");

      // unmapped addresses answer SLVERR
      foreach (unmapped[i]) begin
        reg_access(0, unmapped[i], 0, 0, 0, 0, result);
        if (result.response != 2'b10 || result.data != 0)
          fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], result.response, result.data));
        reg_access(1, unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, result);
        if (result.response != 2'b10)
          fail($sformatf("write of unmapped %h answered %b", unmapped[i], result.response));
      end

      // AW and W in either order
      reg_access(1, REG_START_LO, 32'h0000_1000, 4'hF, 1, 3, result);
      if (result.response != 2'b00)
        fail("write with AW leading refused");
      expect_register(REG_START_LO, 32'h0000_1000, "AW leading W");
      reg_access(1, REG_START_LO, 32'h0000_2000, 4'hF, 2, 4, result);
      if (result.response != 2'b00)
        fail("write with W leading refused");
      expect_register(REG_START_LO, 32'h0000_2000, "W leading AW");

      // a write and a read of one register waiting in the same cycle
      fork
        reg_access(1, REG_IRQ_ENABLE, 32'h2A, 4'hF, 0, 0, result);
        reg_access(0, REG_IRQ_ENABLE, 0, 0, 0, 0, result_read);
      join
      if (result_read.data != 32'h2A)
        fail($sformatf("read beside a write of the same register returned %h", result_read.data));
      write_register(REG_IRQ_ENABLE, 0);

      check_snapshot("snapshot while stopped");
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_clean();
      source_active = 1;
      wait_cycles(300);
      check_snapshot("snapshot while running");
      settle("regs");
    endtask

    task test_errors();
      seq_t start;
      power_on();

      // ingress errors
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_clean();
      send_records(20);
      settle("before errors");

      // W1C without byte strobes clears nothing
      inject_framing_first = 1;
      send_records(3);
      wait_cycles(30);
      write_register(REG_ERR_STATUS, 32'h3F, 4'b0000);
      wait_cycles(30);
      begin
        bit [5:0] value;
        read_errors("W1C without strobes", value);
        if (!value[ERR_FRAMING])
          fail("ERR_STATUS cleared by a write with no byte strobe");
      end
      check_error_bit(ERR_FRAMING, "first beat with in_tlast");
      inject_framing_second = 1;
      send_records(3);
      check_error_bit(ERR_FRAMING, "second beat without in_tlast");
      inject_seq_gap = 1;
      send_records(4);
      check_error_bit(ERR_SEQ_GAP, "sequence gap");
      settle("after ingress errors");

      // ack errors from replica 5
      replica_passive(5);
      send_records(10);
      send_ack(5, model.next_seq + 48'd1000, 64'hFFFF);
      scripts_drain();
      check_error_bit(ERR_ACK_AHEAD, "ack ahead of the log");
      send_gap(5, model.next_seq - 5, 0);
      scripts_drain();
      check_error_bit(ERR_GAP_INVALID, "gap count 0");
      send_gap(5, model.next_seq - 5, 513);
      scripts_drain();
      check_error_bit(ERR_GAP_INVALID, "gap count 513");
      send_gap(5, model.next_seq, 4);
      scripts_drain();
      check_error_bit(ERR_GAP_INVALID, "gap at L");
      send_gap(5, model.next_seq - 600, 4);
      scripts_drain();
      check_error_bit(ERR_GAP_INVALID, "gap below the base");
      send_beat(5, {2'b10, 126'h1});
      scripts_drain();
      check_error_bit(ERR_ACK_KIND, "kind 10");
      send_beat(5, {2'b11, 126'h3});
      scripts_drain();
      check_error_bit(ERR_ACK_KIND, "kind 11");
      replica_active(5);
      settle("after ack errors");

      // the ahead check on every replica: B = L is applied, B = L + 1 is not
      for (int r = 0; r < REPLICAS; r++) begin
        seq_t log_end;
        replica_passive(r);
        send_records(4);
        log_end = model.next_seq;
        send_ack(r, log_end - 48'd2);
        scripts_drain();
        send_ack(r, log_end + 48'd1, 64'hFFFF_FFFF_FFFF_FFFF);
        scripts_drain();
        check_error_bit(ERR_ACK_AHEAD, $sformatf("replica %0d acks L + 1", r));
        expect_frontier(r, log_end - 48'd2, $sformatf("replica %0d after an ack of L + 1", r));
        send_ack(r, log_end);
        scripts_drain();
        wait_cycles(30);
        expect_frontier(r, log_end, $sformatf("replica %0d acks L", r));
        expect_register(REG_ERR_STATUS, 0, $sformatf("replica %0d acks L", r));
        replica_active(r);
      end
      settle("after ahead acks");

      // acks 1024 or more from the base, with low bits inside the log
      // Keep B's low 10 bits at or above the base's, because only then do the
      // upper bits alone tell these acks apart from near ones. Each replica
      // sends alone, so no other lane can raise ACK_AHEAD for it.
      if (model.next_seq[9:0] > 10'd1000) begin
        send_records(40);
        settle("before far acks");
      end
      begin
        seq_t base;
        seq_t value;
        replicas_manual();
        base = model.next_seq;
        send_records(8);
        read_seq(REG_BASE_LO, value);
        if (value != base)
          fail($sformatf("far acks: BASE %0d, expected %0d", value, base));
        for (int r = 0; r < REPLICAS; r++) begin
          send_ack(r, base + 48'd1029, 64'hFFFF_FFFF_FFFF_FFFF);
          scripts_drain();
          check_error_bit(ERR_ACK_AHEAD, $sformatf("replica %0d acks 1029 above the base", r));
          expect_frontier(r, base, $sformatf("replica %0d after an ack 1029 above the base", r));
          send_ack(r, base - 48'd2043, 64'hFFFF_FFFF_FFFF_FFFF);
          scripts_drain();
          expect_no_commit(base, 40, $sformatf("replica %0d acks 2043 below the base", r));
          expect_frontier(r, base, $sformatf("replica %0d after an ack 2043 below the base", r));
          expect_register(REG_ERR_STATUS, 0, $sformatf("replica %0d acks 2043 below the base", r));
        end
      end
      settle("after far acks");

      // W1C in the cycles of a stream of events keeps the bit
      replica_passive(5);
      repeat (500)
        send_beat(5, {2'b10, 126'h5});
      wait_cycles(20);
      repeat (3) begin
        bit [5:0] value;
        clear_errors(6'(1 << ERR_ACK_KIND));
        wait_cycles(40);
        read_errors("W1C during events", value);
        if (!value[ERR_ACK_KIND])
          fail("ACK_KIND cleared while its events went on");
      end
      scripts_drain();
      wait_cycles(20);
      clear_errors(6'h3F);
      replica_active(5);
      settle("after W1C race");

      // QUORUM_INVALID three ways, with commits stopping and resuming
      replicas_mix(0);
      source_active = 1;
      source_percent = 50;
      set_quorum(0);
      wait_cycles(100);
      expect_register(REG_STATUS, 32'h5, "STATUS with QUORUM 0");
      check_error_bit(ERR_QUORUM_INVALID, "QUORUM 0");
      set_quorum(4);
      wait_cycles(100);
      set_quorum(7);
      wait_cycles(100);
      check_error_bit(ERR_QUORUM_INVALID, "QUORUM 7");
      set_quorum(4);
      wait_cycles(100);
      set_replicas(6'h0F);
      replica_passive(4);
      replica_passive(5);
      set_quorum(5);
      wait_cycles(100);
      check_error_bit(ERR_QUORUM_INVALID, "QUORUM above the enabled replicas");
      set_quorum(2);
      wait_cycles(100);

      // a disabled replica's acks are taken and dropped
      send_ack(5, model.log_end_low, 64'hFFFF_FFFF_FFFF_FFFF);
      send_gap(4, model.log_end_low - 2, 2);
      scripts_drain();
      set_replicas(6'h3F);
      replica_active(4);
      replica_active(5);
      set_quorum(4);
      settle("after quorum errors");

      // stop with traffic, then restart elsewhere
      replicas_mix(1);
      source_active = 1;
      source_percent = 100;
      wait_cycles(400);
      stop_unit();
      wait_cycles(200);
      expect_register(REG_STATUS, 0, "STATUS after stop");
      source_active = 0;
      while (rtx_valid === 1'b1 || cmt_valid === 1'b1)
        @(negedge core_clk);
      wait_cycles(20);
      void'(model.replays_settled());
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_mix(1);
      source_active = 1;
      wait_cycles(500);
      source_percent = 100;
      settle("after restart");

      for (int variant = 0; variant < 4; variant++)
        for (int lag = 30; lag < 32; lag++)
          replays_across_stop(variant, lag);
    endtask

    // Replays across a stop. Replicas 0 to 3 ack S + 10 + 40r and ask for the
    // 30 records from there. rtx_ready falls 30 or 31 cycles later, so that
    // the replays stop on either beat of a record, and 30 cycles after that
    // ENABLE is cleared or the four replicas are disabled. Only the records
    // already read from the log may leave after that, whole and with the data
    // they were logged with.
    localparam int STOP_READ_AHEAD = 3;

    task replays_across_stop(int variant, int lag);
      string names[4] = '{"restart at S + 100000", "restart at S + 100000 with 500 records",
                          "restart at NEXT_SEQ with 500 records", "replicas disabled and enabled"};
      string what;
      seq_t start;
      seq_t value;
      logic [255:0] logged_first [seq_t];
      logic [255:0] logged_second [seq_t];
      seq_t expected [4];

      what = $sformatf("replays across a stop, %s, rtx_ready low after %0d cycles", names[variant], lag);
      stop_unit();
      start = random_start();
      start_unit(start, 6'h3F, variant == 3 ? 2 : 4);
      replicas_manual();
      send_records(200);
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, r < 4 ? start + 48'(10 + 40 * r) : model.next_seq);
      scripts_drain();
      wait_cycles(40);
      for (int k = 0; k < 160; k++) begin
        logged_first[start + 48'(k)] = model.beat0[start + 48'(k)];
        logged_second[start + 48'(k)] = model.beat1[start + 48'(k)];
      end

      for (int r = 0; r < 4; r++)
        send_gap(r, start + 48'(10 + 40 * r), 30);
      scripts_drain();
      wait_cycles(lag);
      rtx_percent = 0;
      wait_cycles(1);
      rtx_captured.delete();
      rtx_capture = 1;
      // next record owed to each replica
      for (int r = 0; r < 4; r++) begin
        expected[r] = start + 48'(10 + 40 * r + 30);
        foreach (model.requests[i])
          if (model.requests[i].replica == r)
            expected[r] = model.requests[i].first + 48'(model.requests[i].received);
      end
      wait_cycles(30);

      if (variant == 3)
        set_replicas(6'h30);
      else
        write_register(REG_CTRL, 32'h0);
      wait_cycles(60);
      if (variant == 3) begin
        set_replicas(6'h3F);
      end else begin
        seq_t restart;
        restart = variant == 2 ? model.next_seq : start + 48'd100000;
        write_register(REG_START_LO, restart[31:0]);
        write_register(REG_START_HI, {16'b0, restart[47:32]});
        write_register(REG_CTRL, 32'h1);
      end
      wait_cycles(40);

      // the new run must not wait on an old context
      if (variant == 1 || variant == 2) begin
        replicas_clean();
        send_records(500);
        wait_cycles(100);
        read_seq(REG_BASE_LO, value);
        if (value != model.next_seq)
          fail($sformatf("%s: BASE is NEXT_SEQ - %0d with every record of the new run acked",
                         what, sdiff(model.next_seq, value)));
      end

      rtx_percent = 100;
      wait_cycles(400);
      rtx_capture = 0;
      note($sformatf("%s: %0d records left after the stop", what, rtx_captured.size()));
      foreach (rtx_captured[i]) begin
        int r;
        seq_t seq;
        r = int'(rtx_captured[i].replica);
        seq = rtx_captured[i].first[47:0];
        if (r > 3)
          fail($sformatf("%s: record S + %0d replayed to replica %0d, which asked for none", what,
                         sdiff(seq, start), r));
        if (seq != expected[r])
          fail($sformatf("%s: record S + %0d replayed to replica %0d after the stop, expected S + %0d", what,
                         sdiff(seq, start), r, sdiff(expected[r], start)));
        if (rtx_captured[i].first !== logged_first[seq] || rtx_captured[i].second !== logged_second[seq])
          fail($sformatf("%s: record S + %0d replayed after the stop with other data than it was logged with",
                         what, sdiff(seq, start)));
        expected[r] = expected[r] + 48'd1;
        model.rtx_count++;
      end
      if (rtx_captured.size() > STOP_READ_AHEAD)
        fail($sformatf("%s: %0d records of the stopped replays left, at most %0d were read before the stop",
                       what, rtx_captured.size(), STOP_READ_AHEAD));
      settle({what, ", after"});
    endtask

    // Log full, and settings changed while running
    task test_config();
      seq_t start;
      bit [5:0] mask;
      int quorum;

      power_on();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_clean();
      for (int r = 0; r < REPLICAS; r++)
        replicas[r].hold = 1;
      source_hold = 1;
      source_active = 1;
      wait_cycles(1300);
      if (model.next_seq != start + 48'd512)
        fail($sformatf("ingress stopped at %0d with nothing acked, expected %0d", model.next_seq, start + 48'd512));
      expect_register(REG_STATUS, 32'h3, "STATUS with the log full");
      wait_cycles(100);
      if (model.next_seq != start + 48'd512)
        fail("a record was taken into a full log");

      // five replicas ack while the sixth holds the base
      for (int r = 0; r < 5; r++) begin
        replicas[r].hold = 0;
        replicas[r].ack_due = 1;
      end
      wait_cycles(200);
      if (model.next_seq != start + 48'd512)
        fail("ingress resumed while replica 5 still held the base");

      // disabling replica 5 frees the base at once
      replica_passive(5);
      replicas[5].hold = 0;
      set_replicas(6'h1F);
      wait_cycles(200);
      if (sdiff(model.next_seq, start + 48'd512) <= 0)
        fail("ingress did not resume after the replica holding the base was disabled");
      expect_register(REG_STATUS, 32'h1, "STATUS after the log drained");

      // enabled again while running, it starts at NC
      set_replicas(6'h3F);
      replica_active(5);
      wait_cycles(300);

      // settings changed under traffic with losses
      replicas_mix(1);
      for (int step = 0; step < 24; step++) begin
        wait_cycles(300);
        if (step % 4 == 3) begin
          set_quorum(step % 8 == 3 ? 0 : 7);
          wait_cycles(400);
          set_quorum(4);
        end else begin
          mask = 6'($urandom) | 6'b000001;
          if ($countones(mask) < 2)
            mask = mask | 6'b100000;
          for (int r = 0; r < REPLICAS; r++)
            if (!mask[r])
              replica_passive(r);
          set_replicas(mask);
          for (int r = 0; r < REPLICAS; r++)
            if (mask[r] && !replicas[r].automatic_acks)
              replica_active(r);
          quorum = 1 + int'($urandom % $countones(mask));
          set_quorum(quorum);
        end
      end
      wait_cycles(300);
      set_replicas(6'h3F);
      for (int r = 0; r < REPLICAS; r++)
        replica_active(r);
      set_quorum(4);
      source_hold = 0;
      settle("config");

      // a lowered commit point, three ways, each from a fresh backlog
      stop_unit();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_clean();
      send_records(400);
      settle("before lowered commit points");
      for (int round = 0; round < 4; round++)
        for (int variant = 0; variant < 3; variant++)
          lowered_commit_point(variant);
      settle("after lowered commit points");
    endtask

    // Fifteen commits due with cmt_ready high 30% of the time, and the commit
    // point lowered to NC + 3 (or closed) twenty cycles after the acks. The
    // point falls by the write's response, or one cycle after it for
    // REPLICA_EN, whose write passes the lane's enable register. After that
    // only the commit that the engine had already released behind the waiting
    // beat may follow, in the cycle after that beat is taken.
    localparam int COMMIT_STOP_CYCLES = 1;

    task lowered_commit_point(int variant);
      string names[3] = '{"QUORUM 2", "QUORUM 0", "replica 1 disabled"};
      seq_t next_commit;
      seq_t floor;
      result_t result;
      longint acked;
      longint stop;
      longint last;

      replicas_manual();
      set_quorum(variant == 2 ? 2 : 1);
      wait_cycles(40);
      next_commit = model.commit_next;
      send_records(20);
      cmt_percent = 30;
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, (r == 0 || (r == 1 && variant == 2)) ? next_commit + 48'd15 : next_commit + 48'd3);
      scripts_drain();
      acked = ack_transfer_cycle[0];
      while (cycle < acked + 20)
        @(negedge core_clk);
      case (variant)
        0: reg_access(1, REG_QUORUM, 32'h2, 4'hF, 0, 0, result);
        1: reg_access(1, REG_QUORUM, 32'h0, 4'hF, 0, 0, result);
        default: reg_access(1, REG_REPLICA_EN, 32'h3D, 4'hF, 0, 0, result);
      endcase
      if (result.lost || result.response != 2'b00)
        fail($sformatf("lowered commit point, %s: write answered %b", names[variant], result.response));
      wait_cycles(300);

      floor = variant == 1 ? next_commit : next_commit + 48'd3;
      stop = result.closed + COMMIT_STOP_CYCLES;
      last = -1;
      for (seq_t s = next_commit; s != next_commit + 48'd15; s++) begin
        bit behind_waiting;
        if (!commit_seen_cycle.exists(s))
          continue;
        last = s - next_commit;
        if (sdiff(s, floor) < 0 || commit_seen_cycle[s] <= stop)
          continue;
        behind_waiting = commit_seen_cycle.exists(s - 1) && commit_seen_cycle[s - 1] <= stop &&
                         commit_taken_cycle.exists(s - 1) && commit_taken_cycle[s - 1] == commit_seen_cycle[s] - 1;
        if (!behind_waiting)
          fail($sformatf("lowered commit point, %s: commit of NC + %0d presented %0d cycles after the write's response",
                         names[variant], s - next_commit, commit_seen_cycle[s] - result.closed));
      end
      note($sformatf("lowered commit point, %s: commits up to NC + %0d", names[variant], last));

      cmt_percent = 100;
      if (variant == 2)
        set_replicas(6'h3F);
      set_quorum(4);
      wait_cycles(40);
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, model.next_seq);
      scripts_drain();
      wait_commit(model.next_seq - 48'd1, 400, $sformatf("lowered commit point, %s", names[variant]));
    endtask

    // D5: two gap-request sequences with two free contexts
    task d5_sequences();
      seq_t base;
      int contexts;
      int per_replica;
      int length;
      bit [31:0] word;

      settle("before D5");
      base = model.next_seq;
      set_quorum(4);
      contexts = model.contexts;
      replicas_manual();
      rtx_percent = 0;
      send_records(400);

      // occupy all but two contexts with long replays from replicas 3 to 5
      per_replica = (contexts - 2 + 2) / 3;
      length = 300 / per_replica;
      for (int k = 0; k < contexts - 2; k++)
        send_gap(3 + k % 3, base + 48'(100 + (k / 3) * length), length);
      scripts_drain();
      wait_cycles(40);
      read_register(REG_CONTEXT_BUSY, word);
      if ($countones(word) != contexts - 2)
        fail($sformatf("CONTEXT_BUSY %h with %0d long replays", word, contexts - 2));
      expect_register(REG_GAP_PARKED, 0, "GAP_PARKED with two contexts free");

      // replicas 1 and 2 ask for 150 plus 512 and take the last two
      send_gap(1, base + 48'd150, 512);
      send_gap(2, base + 48'd150, 512);
      scripts_drain();
      wait_cycles(40);
      read_register(REG_CONTEXT_BUSY, word);
      if ($countones(word) != contexts)
        fail($sformatf("CONTEXT_BUSY %h, expected every context busy", word));

      // replica 0 holds the base, its request parks and its acks keep flowing
      send_gap(0, base, 20);
      scripts_drain();
      wait_cycles(40);
      expect_register(REG_GAP_PARKED, 32'h01, "GAP_PARKED with replica 0 parked");
      send_ack(0, base + 48'd30);
      scripts_drain(200);

      // a second request waits in its port
      read_register(REG_CONTEXT_BUSY, word); note($sformatf("busy %h", word));
      read_register(REG_GAP_PARKED, word); note($sformatf("parked %h", word));
      send_gap(0, base + 48'd30, 10);
      wait_cycles(60);
      if (ack_ready[0] === 1'b1 || !replicas[0].port_valid)
        fail("second gap request of a replica with one parked was taken");

      // other replicas hold everything, and the parked request still holds the base
      for (int r = 1; r < REPLICAS; r++)
        send_ack(r, model.next_seq);
      wait_cycles(40);
      source_hold = 1;
      source_active = 1;
      wait_cycles(400);
      if (model.next_seq != base + 48'd512)
        fail($sformatf("ingress stopped at %0d, the parked request at %0d holds the base", model.next_seq, base));
      if (ack_ready[0] === 1'b1)
        fail("second gap request taken before the parked one got a context");
      expect_register(REG_GAP_PARKED, 32'h01, "GAP_PARKED with the log full");

      // contexts run again: everything completes, the parked replay reads its own records
      rtx_percent = 100;
      while (model.requests.size() != 0 || replicas[0].port_valid) begin
        @(negedge core_clk);
        if (cycle - start_d5 > 60000)
          fail("D5: replays never completed");
      end
      source_hold = 0;
      settle("after D5");
    endtask

    task test_loss();
      seq_t start;
      bit [31:0] word;
      int busy_max;
      int parked_max;

      power_on();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_mix(4);
      for (int r = 0; r < REPLICAS; r++) begin
        replicas[r].max_requests = 4;
        replicas[r].gap_wait = 6;
      end
      replicas[0].selective = 1;
      replicas[0].stale_percent = 30;
      replicas[4].selective = 1;
      replicas[4].duplicate_percent = 10;
      rtx_percent = 40;
      cmt_percent = 80;
      source_percent = 90;
      source_active = 1;
      busy_max = 0;
      parked_max = 0;
      for (int step = 0; step < 40; step++) begin
        replicas[$urandom % REPLICAS].burst_left = 20 + int'($urandom % 60);
        wait_cycles(300);
        read_register(REG_CONTEXT_BUSY, word);
        if ($countones(word) > busy_max)
          busy_max = $countones(word);
        read_register(REG_GAP_PARKED, word);
        if ($countones(word) > parked_max)
          parked_max = $countones(word);
      end
      note($sformatf("at most %0d contexts busy and %0d requests parked at a read", busy_max, parked_max));
      if (busy_max < model.contexts)
        note("every context was never seen busy at a read");
      settle("loss");
    endtask

    task replays_drain(string what);
      longint started;
      rtx_percent = 100;
      started = cycle;
      while (model.requests.size() != 0) begin
        @(negedge core_clk);
        if (cycle - started > 20000)
          fail($sformatf("%s: replays never completed", what));
      end
    endtask

    // Every replica parks a request, then sends a store, a cumulative ack
    // and a stale ack back to back. Its acks must keep flowing, and the
    // cumulative one, which waits at the port while the store is in flight,
    // must not be lost.
    task parked_acks();
      seq_t base;
      seq_t x;
      bit [31:0] word;
      base = model.next_seq;
      replicas_manual();
      rtx_percent = 0;
      send_records(200);
      x = {base[47:6], 6'b0} + 48'd64;
      all_ack(x);
      for (int k = 0; k < model.contexts; k++)
        send_gap(k % REPLICAS, base + 48'(100 + 10 * k), 10);
      scripts_drain();
      wait_cycles(40);
      read_register(REG_CONTEXT_BUSY, word);
      if ($countones(word) != model.contexts)
        fail($sformatf("CONTEXT_BUSY %h, expected every context busy", word));
      for (int r = 0; r < REPLICAS; r++)
        send_gap(r, base + 48'd190, 5);
      scripts_drain();
      wait_cycles(40);
      expect_register(REG_GAP_PARKED, 32'h3F, "every replica parked");

      send_all(x, block_bits(2, 2));
      send_all(x + 48'd10);
      send_all(x);
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'd10, "acks behind a store while parked");
      expect_register(REG_GAP_PARKED, 32'h3F, "every replica still parked");
      replays_drain("parked requests");
      all_ack(model.next_seq);
      settle("after parked acks");
    endtask

    // The log base is the lowest of its points. Each context in turn holds
    // the lowest read point, five below the others, while every frontier
    // and the next commit lie above them all. Context 0 is given a higher
    // request first, because it is the one that fills the retransmit queue
    // and moves its point.
    task base_points();
      seq_t base;
      seq_t value;
      for (int lowest = 1; lowest < model.contexts; lowest++) begin
        base = model.next_seq;
        replicas_manual();
        rtx_percent = 0;
        send_records(150);
        send_gap(0, base + 48'd120, 20);
        scripts_drain();
        wait_cycles(20);
        for (int k = 1; k < model.contexts; k++) begin
          send_gap(k % REPLICAS, base + (k == lowest ? 48'd100 : 48'd105), 20);
          scripts_drain();
          wait_cycles(10);
        end
        all_ack(model.next_seq);
        wait_commit(model.next_seq - 48'd1, 200, "log base points");
        wait_cycles(40);
        read_seq(REG_BASE_LO, value);
        if (value != base + 48'd100)
          fail($sformatf("BASE %0d with context %0d lowest at %0d", value, lowest, base + 48'd100));
        replays_drain("log base points");
        wait_cycles(20);
      end
      settle("after log base points");
    endtask

    task test_gaps();
      seq_t start;
      seq_t base;
      bit [31:0] word;
      power_on();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_clean();
      send_records(50);
      start_d5 = cycle;
      d5_sequences();

      // D11: one free context, requests from two replicas in consecutive cycles
      base = model.next_seq;
      replicas_manual();
      rtx_percent = 0;
      send_records(400);
      for (int k = 0; k < model.contexts - 1; k++)
        send_gap(3 + k % 3, base + 48'(25 * k), 25);
      scripts_drain();
      wait_cycles(40);
      read_register(REG_CONTEXT_BUSY, word);
      if ($countones(word) != model.contexts - 1)
        fail($sformatf("CONTEXT_BUSY %h with one context free", word));
      send_gap(1, base + 48'd380, 10);
      wait_cycles(1);
      send_gap(2, base + 48'd390, 10);
      scripts_drain();
      wait_cycles(40);
      read_register(REG_CONTEXT_BUSY, word);
      if ($countones(word) != model.contexts)
        fail($sformatf("CONTEXT_BUSY %h after two requests for one free context", word));
      read_register(REG_GAP_PARKED, word);
      if (word != 32'h02 && word != 32'h04)
        fail($sformatf("GAP_PARKED %h, one of two requests for one free context must park", word));
      start_d5 = cycle;
      rtx_percent = 100;
      while (model.requests.size() != 0) begin
        @(negedge core_clk);
        if (cycle - start_d5 > 20000)
          fail("D11: replays never completed");
      end
      settle("after D11");

      parked_acks();
      base_points();
      settle("gaps");

      base_under_gap_requests();
    endtask

    // Full ingress while replicas 0 and 1 in turn send a valid one-record gap
    // request every four cycles, just below L. Every eight cycles replicas 0
    // to 4 ack L and replica 5 acks L - 40, so the base must follow replica 5
    // and ingress must never wait. The spread allows for the ack period and
    // the base's update lag, and 44 to 47 are seen.
    localparam int GAP_FLOOD_CYCLES = 6500;
    localparam int GAP_FLOOD_SPREAD = 60;

    task base_under_gap_requests();
      seq_t start;
      longint low_before;
      longint widest;
      int requests;
      int reads;
      bit flooding;

      stop_unit();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_manual();
      rtx_percent = 100;
      cmt_percent = 100;
      source_hold = 1;
      source_active = 1;
      while (sdiff(model.log_end_low, start + 48'd64) < 0)
        @(negedge core_clk);

      low_before = in_ready_low_cycles;
      widest = 0;
      requests = 0;
      reads = 0;
      flooding = 1;
      fork
        begin
          for (int step = 0; step < GAP_FLOOD_CYCLES; step++) begin
            seq_t log_end;
            log_end = model.log_end_low;
            if (step % 8 == 0) begin
              for (int r = 0; r < 5; r++)
                send_ack(r, log_end);
              send_ack(5, log_end - 48'd40);
            end
            if (step % 4 == 0) begin
              send_gap(requests % 2, log_end - 48'(1 + requests % 20), 1);
              requests++;
            end
            @(negedge core_clk);
          end
          flooding = 0;
        end
        begin
          // the first acks take the base off START_SEQ
          wait_cycles(64);
          while (flooding) begin
            bit [31:0] base_low;
            seq_t next_before;
            longint spread;
            next_before = model.next_seq;
            read_register(REG_BASE_LO, base_low);
            spread = longint'(next_before[31:0] - base_low);
            if (spread > widest)
              widest = spread;
            if (spread > GAP_FLOOD_SPREAD)
              fail($sformatf("gap request every 4 cycles: NEXT_SEQ - BASE is %0d with replica 5 at L - 40",
                             spread));
            reads++;
            wait_cycles(50);
          end
        end
      join
      note($sformatf("gap request every 4 cycles: %0d requests, NEXT_SEQ - BASE at most %0d over %0d reads, in_tready low %0d cycles",
                     requests, widest, reads, in_ready_low_cycles - low_before));
      if (in_ready_low_cycles != low_before)
        fail($sformatf("gap request every 4 cycles: in_tready low for %0d cycles",
                       in_ready_low_cycles - low_before));
      source_hold = 0;
      scripts_drain();
      settle("gap request every 4 cycles");
    endtask


    // Resets
    task expect_idle_restart(string what);
      check_reset_values(what);
    endtask

    // an access with a reset at offset k after it is offered
    task reset_during_access(int kind, int offset, bit write);
      result_t result;
      bit [31:0] value;
      bit [31:0] previous;
      string what;
      int id_before;
      int outcome;
      string reset_names[3] = '{"core", "cfg", "both"};
      string access_names[2] = '{"read", "write"};
      string outcome_names[3] = '{"response lost", "SLVERR", "OKAY"};
      what = $sformatf("%s reset %0d cycles into a %s", reset_names[kind], offset, access_names[write]);
      read_register(REG_IRQ_ENABLE, previous);
      id_before = access_count;
      fork
        reg_access(write, write ? REG_IRQ_ENABLE : REG_QUORUM, 32'h15 ^ previous, 4'hF, 0, 0, result);
        begin
          while (!results.exists(id_before + 1) || results[id_before + 1].opened < 0)
            @(negedge core_clk);
          if (kind == 0) begin
            repeat (offset) @(negedge core_clk);
            core_rst_n = 0;
            repeat (16) @(negedge core_clk);
            core_rst_n = 1;
          end else begin
            repeat (2 * offset) @(negedge core_clk);
            while (cfg_clk)
              @(negedge core_clk);
            if (kind == 2)
              core_rst_n = 0;
            cfg_rst_n = 0;
            repeat (16) @(negedge core_clk);
            core_rst_n = 1;
            cfg_rst_n = 1;
          end
        end
      join

      // what the reset left
      if (kind == 0 && result.lost)
        fail($sformatf("%s: response lost without a cfg reset", what));
      if (!result.lost && result.response == 2'b10 && !write && result.data != 0)
        fail($sformatf("%s: SLVERR with data %h", what, result.data));
      if (!result.lost && result.response == 2'b00 && !write && kind == 1 && result.data != 32'h5)
        fail($sformatf("%s: read QUORUM %h", what, result.data));
      if (!result.lost && result.response == 2'b00 && !write && kind != 1 && result.data != 32'h4 &&
          result.data != 32'h5)
        fail($sformatf("%s: read QUORUM %h", what, result.data));

      // an access in the first cycle after the reset ends
      read_register(REG_IRQ_ENABLE, value);
      if (write) begin
        if (kind == 1 && value != previous && value != (32'h15 ^ previous))
          fail($sformatf("%s: IRQ_ENABLE %h", what, value));
        if (kind != 1 && value != 0 && value != (32'h15 ^ previous))
          fail($sformatf("%s: IRQ_ENABLE %h after a core reset", what, value));
        if (kind != 1 && !result.lost && result.response == 2'b10 && value != 0)
          fail($sformatf("%s: write answered SLVERR but took effect", what));
      end else if (kind == 1 && value != previous)
        fail($sformatf("%s: IRQ_ENABLE changed by a read", what));
      model.write_resolved(REG_IRQ_ENABLE, value);
      outcome = result.lost ? 0 : result.response == 2'b10 ? 1 : 2;
      note($sformatf("%s: %s, IRQ_ENABLE %h", what, outcome_names[outcome], value));
      if (kind != 1) begin
        write_register(REG_QUORUM, 32'h5);
        model.write_resolved(REG_QUORUM, 32'h5);
      end
      expect_register(REG_QUORUM, 32'h5, what);
    endtask

    task test_resets();
      seq_t start;
      int first;
      int second;
      result_t result;

      // from a random state, resets at random times, each at its minimum
      core_rst_n = 1;
      cfg_rst_n = 1;
      wait_cycles(5 + int'($urandom % 40));
      first = int'($urandom % 24);
      second = int'($urandom % 24);
      fork
        begin
          wait_cycles(first);
          core_reset_pulse(16);
        end
        begin
          wait_cycles(second);
          cfg_reset_pulse(8);
        end
      join
      // the first access right after both ends
      reg_access(1, REG_QUORUM, 32'h5, 4'hF, 0, 0, result);
      if (result.response != 2'b00)
        fail("first access after the resets refused");
      expect_register(REG_QUORUM, 32'h5, "QUORUM written in the first cycle after reset");
      write_register(REG_QUORUM, 32'h4);
      read_config();
      check_reset_values("random start");

      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_mix(2);
      cmt_percent = 80;
      rtx_percent = 80;
      source_active = 1;
      wait_cycles(800 + int'($urandom % 200));

      // D6, D7: core reset alone mid-traffic, acks left in flight, restart higher
      core_reset_pulse(16);
      reg_access(1, REG_QUORUM, 32'h3, 4'hF, 0, 0, result);
      if (result.response != 2'b00)
        fail("first access after the core reset refused");
      expect_register(REG_QUORUM, 32'h3, "QUORUM written in the first cycle after the core reset");
      expect_register(REG_ERR_STATUS, 0, "ERR_STATUS after the core reset");
      expect_register(REG_RECORD_COUNT, 0, "RECORD_COUNT after the core reset");
      expect_register(REG_CTRL, 0, "CTRL after the core reset");
      expect_register(REG_NEXT_LO, 0, "NEXT_SEQ after the core reset");
      start = start + 48'd100000;
      start_unit(start, 6'h3F, 4);
      replicas_mix(2);
      source_active = 1;
      wait_cycles(600);

      // cfg reset alone mid-traffic: the core runs on
      cfg_reset_pulse(8);
      reg_access(1, REG_IRQ_ENABLE, 32'h15, 4'hF, 0, 0, result);
      if (result.response != 2'b00)
        fail("first access after the cfg reset refused");
      expect_register(REG_IRQ_ENABLE, 32'h15, "IRQ_ENABLE written in the first cycle after the cfg reset");
      expect_register(REG_QUORUM, 32'h4, "QUORUM across the cfg reset");
      expect_register(REG_CTRL, 32'h1, "CTRL across the cfg reset");
      write_register(REG_IRQ_ENABLE, 0);
      wait_cycles(400);
      settle("after cfg reset");

      // both together mid-traffic, restart lower so old acks run ahead
      replicas_mix(2);
      source_active = 1;
      wait_cycles(500);
      both_reset_pulse();
      reg_access(0, REG_QUORUM, 0, 0, 0, 0, result);
      if (result.response != 2'b00 || result.data != 32'h4)
        fail("first access after both resets");
      start = start - 48'd200000;
      start_unit(start, 6'h3F, 4);
      replicas_mix(2);
      source_active = 1;
      wait_cycles(600);
      settle("after both resets");

      // each reset at each offset of a register transfer
      write_register(REG_QUORUM, 32'h5);
      model.write_resolved(REG_QUORUM, 32'h5);
      for (int offset = 0; offset < 16; offset++) begin
        reset_during_access(0, offset, 1);
        reset_during_access(0, offset, 0);
      end
      for (int offset = 0; offset < 8; offset++) begin
        reset_during_access(1, offset, 1);
        reset_during_access(1, offset, 0);
        reset_during_access(2, offset, 1);
        reset_during_access(2, offset, 0);
      end

      // and the unit still works, through more resets at random points of traffic
      write_register(REG_IRQ_ENABLE, 0);
      model.write_resolved(REG_IRQ_ENABLE, 0);
      for (int round = 0; round < 6; round++) begin
        start = random_start();
        start_unit(start, 6'h3F, 4);
        replicas_mix(2);
        cmt_percent = 70;
        rtx_percent = 70;
        source_active = 1;
        wait_cycles(300 + int'($urandom % 500));
        case (round % 3)
          0: core_reset_pulse(16);
          1: cfg_reset_pulse(8);
          default: both_reset_pulse();
        endcase
        if (round % 3 != 1)
          continue;
        wait_cycles(200);
        settle($sformatf("reset round %0d", round));
        stop_unit();
      end

      // core resets that meet a record's second beat in the ingress port
      for (int round = 0; round < 8; round++) begin
        start = random_start();
        start_unit(start, 6'h3F, 4);
        replicas_mix(2);
        source_percent = 100;
        source_active = 1;
        wait_cycles(30 + int'($urandom % 30));
        // Beats go back to back, so the record after the next one has its second beat taken at the
        // last edge before the reset acts, and the unit must lose it with its first beat.
        @(negedge core_clk);
        while (source_first_taken != cycle)
          @(negedge core_clk);
        core_rst_n = 0;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1;
        expect_register(REG_NEXT_LO, 0, "NEXT_SEQ after a core reset in mid-record");
        expect_register(REG_RECORD_COUNT, 0, "RECORD_COUNT after a core reset in mid-record");
      end
      note($sformatf("%0d beats taken after core_rst_n fell, %0d of them second beats at the last edge",
                     reset_late_beats, reset_late_seconds));

      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_mix(2);
      source_active = 1;
      wait_cycles(600);
      settle("resets");

      for (int delay = 1; delay <= 7; delay++)
        read_across_core_reset(delay);
      write_across_core_reset();
      start = random_start();
      start_unit(start, 6'h3F, 4);
      replicas_mix(2);
      source_active = 1;
      wait_cycles(600);
      settle("after accesses across a core reset");
    endtask

    // A write whose W comes three cfg cycles after its AW, and a read whose
    // AR is taken one cfg cycle behind the AW, with core_rst_n falling 1 to 7
    // cycles after the AR. Neither is performed before the reset acts (the
    // write is from 8 cycles on), so both must be answered SLVERR.
    task read_across_core_reset(int delay);
      result_t written;
      result_t read;
      bit [31:0] value;
      string what;
      int first;

      what = $sformatf("core reset %0d cycles after a read's AR", delay);
      if (!model.running) begin
        start_unit(random_start(), 6'h3F, 4);
        replicas_mix(2);
      end
      source_active = 1;
      wait_cycles(200);
      wait_cfg_phase();
      first = access_count + 1;
      fork
        reg_access(1, REG_IRQ_ENABLE, 32'h15, 4'hF, 1, 3, written);
        begin
          wait_cycles(2);
          reg_access(0, REG_QUORUM, 0, 0, 0, 0, read);
        end
        begin
          while (!results.exists(first + 1) || results[first + 1].address_taken < 0)
            @(negedge core_clk);
          repeat (delay) @(negedge core_clk);
          core_rst_n = 0;
          repeat (16) @(negedge core_clk);
          core_rst_n = 1;
        end
      join
      note($sformatf("%s: write answered %b, read answered %b with %h", what, written.response,
                     read.response, read.data));
      if (read.response != 2'b10 || read.data != 0)
        fail($sformatf("%s: read answered %b with %h, held across the reset", what, read.response, read.data));
      if (written.response != 2'b10)
        fail($sformatf("%s: write answered %b, held across the reset", what, written.response));
      read_register(REG_IRQ_ENABLE, value);
      if (value != 0)
        fail($sformatf("%s: IRQ_ENABLE %h after a write answered SLVERR", what, value));
    endtask

    // AW taken just before a core reset, W once the core runs again
    task write_across_core_reset();
      result_t written;
      bit [31:0] value;
      int first;

      wait_cfg_phase();
      first = access_count + 1;
      fork
        reg_access(1, REG_IRQ_ENABLE, 32'h2A, 4'hF, 1, 24, written);
        begin
          while (!results.exists(first) || results[first].address_taken < 0)
            @(negedge core_clk);
          repeat (2) @(negedge core_clk);
          core_rst_n = 0;
          repeat (16) @(negedge core_clk);
          core_rst_n = 1;
        end
      join
      note($sformatf("write with a core reset between AW and W: answered %b", written.response));
      if (written.response != 2'b10)
        fail($sformatf("write with a core reset between AW and W answered %b", written.response));
      read_register(REG_IRQ_ENABLE, value);
      if (value != 0)
        fail($sformatf("write with a core reset between AW and W: IRQ_ENABLE reads %h", value));
    endtask

    // D2 and the second review's cases
    // stale bits for replica 2: it loses start+100 and acks B = start+100 with 101..103
    task make_stale_bits(seq_t start, string what);
      replicas_manual();
      send_records(110);
      for (int r = 0; r < REPLICAS; r++)
        if (r != 2)
          send_ack(r, start + 48'd110);
      send_ack(2, start + 48'd100, 64'h0000_00E0_0000_0000);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(2, start + 48'd100, what);
      // repaired: ack in order with an empty bitmap, so the word is never rewritten
      send_ack(2, start + 48'd110);
      scripts_drain();
      wait_cycles(30);
    endtask

    // at frontier f one lap on, B = f + 1 must not pick up bits f+1 to f+3
    task check_stale_lap(seq_t at, string what);
      seq_t now_next;
      replicas_manual();
      now_next = model.next_seq;
      if (sdiff(at + 48'd8, now_next) > 0)
        send_records(int'(sdiff(at + 48'd8, now_next)));
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, at);
      scripts_drain();
      wait_cycles(30);
      send_ack(0, at + 48'd8);
      send_ack(1, at + 48'd8);
      send_ack(2, at + 48'd1);
      for (int r = 3; r < REPLICAS; r++)
        send_ack(r, at + 48'd1);
      scripts_drain();
      expect_no_commit(at + 48'd1, 60, what);
      expect_frontier(2, at + 48'd1, what);
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, model.next_seq);
      scripts_drain();
      wait_cycles(40);
    endtask

    task advance_to(seq_t target);
      replicas_clean();
      source_active = 1;
      source_percent = 100;
      while (sdiff(model.next_seq, target - 48'd40) < 0)
        @(negedge core_clk);
      source_active = 0;
      settle($sformatf("advance to %0d", target));
    endtask

    task test_stale();
      seq_t start;
      seq_t base;
      seq_t frontier;

      power_on();
      start = random_start();
      start[8:0] = 0;
      start_unit(start, 6'h3F, 3);

      // D2 across two log laps
      make_stale_bits(start, "D2 lap 0");
      advance_to(start + 48'd612);
      cfg_reset_pulse(8);
      check_stale_lap(start + 48'd612, "D2 one lap later");
      advance_to(start + 48'd1124);
      check_stale_lap(start + 48'd1124, "D2 two laps later");

      // D2 after a core reset: the register file keeps the old bits
      core_reset_pulse(16);
      start = start + 48'd2048;
      start_unit(start, 6'h3F, 3);
      replicas_manual();
      send_records(110);
      send_ack(0, start + 48'd105);
      send_ack(1, start + 48'd105);
      for (int r = 2; r < REPLICAS; r++)
        send_ack(r, start + 48'd101);
      scripts_drain();
      expect_no_commit(start + 48'd101, 60, "D2 after a core reset");
      expect_frontier(2, start + 48'd101, "D2 after a core reset");
      settle("D2 after a core reset");

      // D2 after both resets
      both_reset_pulse();
      start = start + 48'd4096;
      start_unit(start, 6'h3F, 3);
      replicas_manual();
      send_records(110);
      send_ack(0, start + 48'd105);
      send_ack(1, start + 48'd105);
      for (int r = 2; r < REPLICAS; r++)
        send_ack(r, start + 48'd101);
      scripts_drain();
      expect_no_commit(start + 48'd101, 60, "D2 after both resets");
      expect_frontier(2, start + 48'd101, "D2 after both resets");
      settle("D2 after both resets");

      // second review: a replica enabled again must not count its old words
      base = model.next_seq;
      frontier = {base[47:9], 9'd100} + 48'd512;
      advance_to(frontier - 48'd40);
      replicas_manual();
      send_records(int'(sdiff(frontier + 48'd10, model.next_seq)));
      send_ack(0, frontier + 48'd10);
      send_ack(1, frontier + 48'd10);
      send_ack(2, frontier, 64'h0000_00E0_0000_0000);
      for (int r = 3; r < REPLICAS; r++)
        send_ack(r, frontier);
      scripts_drain();
      wait_cycles(30);
      set_replicas(6'h3B);
      wait_cycles(40);
      set_replicas(6'h3F);
      replica_passive(2);
      wait_cycles(40);
      expect_frontier(2, frontier, "enabled again at NC");
      send_ack(2, frontier + 48'd1);
      for (int r = 3; r < REPLICAS; r++)
        send_ack(r, frontier + 48'd1);
      scripts_drain();
      expect_no_commit(frontier + 48'd1, 60, "replica enabled again");
      expect_frontier(2, frontier + 48'd1, "replica enabled again");
      settle("replica enabled again");

      // second review: an ack whose base lies behind the log base
      base = model.next_seq;
      base = {base[47:6], 6'b0} + 48'd128;
      advance_to(base);
      replicas_manual();
      set_quorum(6);
      send_records(int'(sdiff(base + 48'd122, model.next_seq)));
      send_ack(1, base + 48'd90);
      for (int r = 0; r < REPLICAS; r++)
        if (r != 1)
          send_ack(r, model.next_seq);
      scripts_drain();
      wait_cycles(40);
      send_ack(1, base + 48'd66, 64'h03FF_FFFF_FC00_0000);
      scripts_drain();
      wait_cycles(40);
      expect_frontier(1, base + 48'd122, "ack behind the log base");
      wait_commit(base + 48'd121, 100, "ack behind the log base");
      set_quorum(3);
      settle("review cases");

      // D4: stale and duplicate acks
      base = model.next_seq;
      replicas_manual();
      set_quorum(5);
      send_records(400);
      for (int r = 0; r < REPLICAS; r++)
        send_ack(r, r == 0 ? base : r == 4 ? base + 48'd50 : base + 48'd400);
      scripts_drain();
      wait_cycles(40);
      send_ack(4, base - 48'd900, 64'hFFFF_FFFF_FFFF_FFFF);
      send_ack(4, base + 48'd50 - 48'd512, 64'hFFFF_FFFF_FFFF_FFFF);
      send_ack(4, base + 48'd50 - 48'd1024, 64'hFFFF_FFFF_FFFF_FFFF);
      send_ack(4, base + 48'd50);
      send_ack(4, base + 48'd50);
      send_ack(4, base + 48'd20, 64'h0);
      scripts_drain();
      expect_no_commit(base + 48'd50, 60, "stale ack one lap back");
      expect_frontier(4, base + 48'd50, "stale acks");
      set_quorum(3);
      settle("D4");

      // stale acks at every distance below the frontier, in every lane
      stale_sweep(0);
      stale_sweep(5);
    endtask

    // The holder keeps the log base at a 512-aligned X, and the other replicas sit at X + 449 and
    // then ack each B from X + 448 down to X with an empty bitmap. None of these acks may move a
    // frontier. X + 449 lies in block 7 of its 512 at position 1, so the sweep passes every lower
    // block with positions both above and below the frontier's.
    task stale_sweep(int holder);
      seq_t x;
      seq_t frontier;
      string what;

      replicas_manual();
      all_ack(model.next_seq);
      x = {model.next_seq[47:9], 9'd0} + 48'd512;
      if (sdiff(x, model.next_seq) > 256) begin
        send_records(256);
        all_ack(model.next_seq);
      end
      fill_to(x);
      all_ack(x);
      wait_cycles(30);

      frontier = x + 48'd449;
      what = $sformatf("stale acks below FRONTIER %0d, log base held by replica %0d", frontier, holder);
      send_records(460);
      all_ack(frontier, holder);
      wait_cycles(30);
      for (int d = 448; d >= 0; d--)
        for (int r = 0; r < REPLICAS; r++)
          if (r != holder)
            send_ack(r, x + 48'(d));
      scripts_drain();
      wait_cycles(40);
      for (int r = 0; r < REPLICAS; r++)
        expect_frontier(r, r == holder ? x : frontier, what);
      settle(what);
    endtask

    // R1 and the protocol model's counterexamples, at S = 2^48 - 320 so that
    // the sequences cross the wrap
    task fill_to(seq_t target);
      if (sdiff(target, model.next_seq) > 0)
        send_records(int'(sdiff(target, model.next_seq)));
    endtask

    task all_ack(seq_t point, int except_a = -1, int except_b = -1);
      for (int r = 0; r < REPLICAS; r++)
        if (r != except_a && r != except_b)
          send_ack(r, point);
      scripts_drain();
    endtask

    task test_model();
      seq_t s;
      seq_t x;
      bit [31:0] word;
      seq_t value;
      longint started;
      int latency;

      power_on();
      s = 48'hFFFF_FFFF_FFFF - 48'd319;
      start_unit(s, 6'h3F, 4);
      replicas_manual();
      cmt_percent = 100;

      // 3: a parked request holds the base after its replica's frontier has passed it
      rtx_percent = 0;
      fill_to(s + 48'd30);
      all_ack(s + 48'd30, 0);
      send_ack(0, s + 48'd14);
      scripts_drain();
      // the retransmit queue may absorb a few one-record replays, so ask until one parks
      word = 0;
      for (int k = 0; k < model.contexts + 8 && word == 0; k++) begin
        send_gap(0, s + 48'd14, 1);
        scripts_drain();
        wait_cycles(20);
        read_register(REG_GAP_PARKED, word);
      end
      if (word != 32'h1)
        fail($sformatf("counterexample 3: GAP_PARKED %h after every context was given a request", word));
      rtx_percent = 100;
      while (rtx_records == 0)
        @(negedge core_clk);
      send_ack(0, s + 48'd15);
      started = cycle;
      forever begin
        read_seq(REG_BASE_LO, value);
        read_register(REG_GAP_PARKED, word);
        if (word == 0)
          break;
        if (sdiff(value, s + 48'd14) > 0)
          fail($sformatf("counterexample 3: BASE %0d passed the parked request at %0d", value, s + 48'd14));
        if (cycle - started > 5000)
          fail("counterexample 3: the parked request was never granted");
      end
      while (model.requests.size() != 0)
        @(negedge core_clk);
      send_ack(0, s + 48'd30);
      scripts_drain();

      // 1: the frontier rule, f(2) = S + 64, L = S + 100, B = S + 70 with bits 0 to 9
      // 2: replica 0 holds S + 64, misses S + 65 and acks B = S + 65 with bit 0
      set_quorum(6);
      fill_to(s + 48'd100);
      all_ack(s + 48'd100, 0, 2);
      send_ack(2, s + 48'd64);
      send_ack(0, s + 48'd65);
      scripts_drain();
      wait_commit(s + 48'd63, 100, "counterexample 1");
      send_ack(2, s + 48'd70, 64'h3FF);
      send_ack(0, s + 48'd65, 64'h1);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(2, s + 48'd74, "counterexample 1");
      expect_frontier(0, s + 48'd65, "counterexample 2");
      send_ack(0, s + 48'd100);
      scripts_drain();
      expect_no_commit(s + 48'd74, 30, "counterexample 1");
      send_ack(2, s + 48'd74, 64'h800);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(2, s + 48'd74, "bit 11 stored");
      send_ack(2, s + 48'd74, 64'h400);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(2, s + 48'd76, "bit 10 joins the stored bit");
      send_ack(2, s + 48'd100);
      scripts_drain();

      // 4, first lap: replica 3 misses S + 128 and stores bits 1 to 63 of its block
      fill_to(s + 48'd200);
      all_ack(s + 48'd200, 3);
      send_ack(3, s + 48'd128, 64'hFFFF_FFFF_FFFF_FFFE);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(3, s + 48'd128, "counterexample 4");
      send_gap(3, s + 48'd128, 1);
      scripts_drain();
      while (model.requests.size() != 0)
        @(negedge core_clk);
      send_ack(3, s + 48'd129);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(3, s + 48'd192, "counterexample 4, frontier over the stored bits");
      send_ack(3, s + 48'd200);
      scripts_drain();

      // 5: replica 4 misses S + 200 and stores S + 201, then is disabled and enabled at NC
      set_quorum(2);
      fill_to(s + 48'd260);
      send_ack(0, s + 48'd260);
      send_ack(4, s + 48'd200, 64'h200);
      scripts_drain();
      wait_commit(s + 48'd199, 100, "counterexample 5");
      wait_cycles(20);
      set_replicas(6'h2F);
      wait_cycles(40);
      set_replicas(6'h3F);
      replica_passive(4);
      wait_cycles(40);
      expect_frontier(4, s + 48'd200, "counterexample 5, enabled at NC");
      send_ack(4, s + 48'd201);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(4, s + 48'd201, "counterexample 5");
      expect_no_commit(s + 48'd201, 30, "counterexample 5");
      send_ack(1, s + 48'd202);
      scripts_drain();
      wait_commit(s + 48'd201, 100, "counterexample 5");
      all_ack(s + 48'd260);

      // L in the last block before the wrap, with bits 6 to 47 all 1
      kept_ack_at_log_end(s + 48'd256);

      // 6: two acks on one word in consecutive cycles, one lap on from S + 64
      x = s + 48'd576;
      set_quorum(4);
      advance_to(x);
      replicas_manual();
      fill_to(x + 48'd80);
      all_ack(x + 48'd80, 1);
      send_ack(1, x);
      scripts_drain();
      send_ack(1, x, 64'h20);
      send_ack(1, x, 64'h40);
      scripts_drain();
      send_gap(1, x, 2);
      scripts_drain();
      while (model.requests.size() != 0)
        @(negedge core_clk);
      send_ack(1, x + 48'd69 - 48'd64);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(1, x + 48'd7, "counterexample 6");
      send_ack(1, x + 48'd80);
      scripts_drain();

      // 7: a disable right behind an ack that stores bits, at every offset
      set_quorum(2);
      for (int delay = 0; delay < 12; delay++) begin
        x = model.next_seq;
        fill_to(x + 48'd8);
        send_ack(0, x + 48'd8);
        for (int r = 1; r < REPLICAS; r++)
          send_ack(r, x);
        scripts_drain();
        wait_commit(x - 1, 100, "counterexample 7");
        wait_cycles(20);
        fork
          set_replicas(6'h1F);
          begin
            wait_cycles(delay);
            send_ack(5, x, 64'(64'hE << x[5:0]));
          end
        join
        wait_cycles(40);
        set_replicas(6'h3F);
        replica_passive(5);
        wait_cycles(40);
        expect_frontier(5, x, $sformatf("counterexample 7, delay %0d", delay));
        send_ack(5, x + 48'd1);
        scripts_drain();
        wait_cycles(30);
        expect_frontier(5, x + 48'd1, $sformatf("counterexample 7, delay %0d", delay));
        expect_no_commit(x + 48'd1, 20, "counterexample 7");
        all_ack(x + 48'd8);
      end

      // 4, two laps later: S + 1152 sits in the word of S + 128
      set_quorum(4);
      advance_to(s + 48'd1152);
      replicas_manual();
      fill_to(s + 48'd1160);
      all_ack(s + 48'd1152);
      wait_cycles(20);
      send_ack(3, s + 48'd1153);
      scripts_drain();
      wait_cycles(30);
      expect_frontier(3, s + 48'd1153, "counterexample 4, two laps later");
      all_ack(s + 48'd1160);

      // 8: with base S + 2000 and L = S + 2400, replica 4 at S + 2050
      advance_to(s + 48'd2000);
      replicas_manual();
      set_quorum(5);
      fill_to(s + 48'd2000);
      all_ack(s + 48'd2000);
      fill_to(s + 48'd2400);
      all_ack(s + 48'd2400, 0, 4);
      send_ack(4, s + 48'd2050);
      scripts_drain();
      wait_cycles(30);
      clear_errors(6'h3F);
      wait_cycles(40);
      send_ack(4, s + 48'd1100, 64'hFFFF_FFFF_FFFF_FFFF);
      scripts_drain();
      wait_cycles(40);
      expect_register(REG_ERR_STATUS, 0, "counterexample 8, stale ack");
      send_ack(4, s + 48'd2401);
      scripts_drain();
      wait_cycles(40);
      expect_register(REG_ERR_STATUS, 32'h1 << ERR_ACK_AHEAD, "counterexample 8, early ack");
      expect_frontier(4, s + 48'd2050, "counterexample 8");
      expect_no_commit(s + 48'd2050, 20, "counterexample 8");
      clear_errors(6'h3F);
      all_ack(s + 48'd2400);

      // 9: commit latency through the bitmap pipeline, QUORUM 1, every replica idle
      set_quorum(1);
      wait_cycles(40);
      started = cycle;
      while (model.commit_next != model.next_seq) begin
        @(negedge core_clk);
        if (cycle - started > 2000)
          fail("counterexample 9: older commits never drained");
      end
      wait_cycles(10);
      x = model.next_seq;
      fill_to(x + 48'd4);
      send_ack(0, x, 64'(64'hE << x[5:0]));
      scripts_drain();
      wait_cycles(30);
      send_ack(0, x + 48'd1);
      scripts_drain();
      wait_commit(x + 48'd3, 100, "counterexample 9");
      latency = int'(commit_seen_cycle[x] - ack_transfer_cycle[0]);
      note($sformatf("commit %0d cycles after an ack through the bitmap pipeline", latency));
      if (latency > 12)
        fail($sformatf("counterexample 9: commit latency %0d cycles through the bitmap pipeline", latency));
      fill_to(x + 48'd5);
      send_ack(0, x + 48'd5);
      scripts_drain();
      wait_commit(x + 48'd4, 100, "counterexample 9");
      note($sformatf("commit %0d cycles after a fast ack", commit_seen_cycle[x + 48'd4] - ack_transfer_cycle[0]));
      all_ack(x + 48'd5);

      set_quorum(4);
      frontier_words();
      kept_ack_words();
      set_quorum(2);
      enable_sweep(6'b001111, 3);
      enable_sweep(6'b111100, 2);

      // the control's B at x + 24, whose highest bit apart from NC's is bit 3
      enable_sweep(6'b110000, 5, 24);
      walk_below_log_end();
      set_quorum(4);
      settle("model");
    endtask

    // The interface's worked example of the frontier rule, moved to start at
    // position low of block x and run on all six replicas at once, then
    // carried on over a hole, a run of stored bits and a full word. Every
    // step is read back from the FRONTIER registers.
    task frontier_walk(seq_t x, int low);
      int first;
      int second;
      int hole;
      string what;
      what = $sformatf("frontier walk from %0d in word %0d", low, x[8:6]);
      fill_to(x + 48'd72);
      all_ack(x + 48'(low));
      wait_cycles(20);

      // B six above f, with bits f to f + 9
      first = low + 10;
      send_all(x + 48'(low + 6), block_bits(low, low + 9));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'(first), what);

      // a stored bit, with a stale copy of the ack right behind it
      send_all(x + 48'(first), block_bits(first + 1, first + 1));
      send_all(x + 48'(first));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'(first), {what, ", bit stored"});

      // the frontier's own bit joins the stored one
      second = first + 2;
      send_all(x + 48'(first), block_bits(first, first));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'(second), {what, ", merged"});

      // B two above f, with the bit four above B held
      hole = second + 5;
      send_all(x + 48'(second + 2), block_bits(hole + 1, hole + 1));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'(second + 2), {what, ", B above f"});

      // up to the hole, and no further
      send_all(x + 48'(hole));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'(hole), {what, ", at the hole"});

      // past the hole and over the stored bit
      send_all(x + 48'(hole + 1));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'(hole + 2), {what, ", over the stored bit"});

      // every bit above f stored, then f itself: the frontier leaves the block
      send_all(x + 48'(hole + 2), block_bits(hole + 3, 63));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'(hole + 2), {what, ", word full"});
      send_all(x + 48'(hole + 3));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'd64, {what, ", off a full word"});
    endtask

    // the walk in each of the eight words, from a low and from a high position
    task frontier_words();
      seq_t x;
      replicas_manual();
      x = {model.next_seq[47:6], 6'b0} + 48'd64;
      for (int k = 0; k < 16; k++) begin
        frontier_walk(x, k < 8 ? 10 : 38);
        x = x + 48'd64;
      end
      wait_cycles(20);
    endtask

    // An ack sent right behind one that stores a bit waits at its port while
    // the store is in flight. Its B lies in L's block, at x + 30 with L at
    // x + 40, and its bitmap runs from B to the end of the block. Only the
    // bits below L are kept, so every frontier stops at L.
    task kept_ack_at_log_end(seq_t x);
      string what;
      what = $sformatf("ack behind a store, bits from B past L = %0d", x + 48'd40);
      fill_to(x + 48'd40);
      all_ack(x + 48'd4);
      clear_errors(6'h3F);
      wait_cycles(40);

      send_all(x + 48'd4, block_bits(6, 6));
      send_all(x + 48'd30, block_bits(30, 63));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'd40, what);
      expect_register(REG_ERR_STATUS, 0, what);
      all_ack(x + 48'd40);
    endtask

    // An ack sent in the cycle after one that starts a merge waits while the
    // merge moves the frontier within its word. Its B lies either in f's block
    // above the merged frontier, or one or more blocks above f at a position
    // below the merged frontier's, and it must still take every frontier to B.
    task kept_ack_over_merge(seq_t x, int low, int blocks, int position);
      seq_t far;
      string what;
      far = x + 48'(64 * blocks + position);
      what = $sformatf("ack at %0d, %0d blocks above a merge from %0d in word %0d", position, blocks, low, x[8:6]);
      fill_to(x + 48'(64 * blocks + 64));
      all_ack(x + 48'(low));
      wait_cycles(20);

      // the bit above f stored
      send_all(x + 48'(low), block_bits(low + 1, low + 1));
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(x + 48'(low), {what, ", bit stored"});

      // f's own bit merges up to low + 2 while the far ack waits
      send_all(x + 48'(low), block_bits(low, low));
      send_all(far);
      scripts_drain();
      wait_cycles(30);
      expect_frontiers(far, what);
    endtask

    // Every replica walks its frontier two positions an ack across the block
    // of L = X + 63, each ack with B = f and the bits of f and f + 1, from
    // position 0 and then from position 1 of the next block. Every bit passes
    // the cut at L, which must keep each one below L as it was sent.
    task walk_below_log_end();
      seq_t x;
      replicas_manual();
      x = {model.next_seq[47:6], 6'b0} + 48'd64;
      for (int low = 0; low < 2; low++) begin
        fill_to(x + 48'd63);
        all_ack(x + 48'(low));
        wait_cycles(20);
        for (int f = low; f < 61; f += 2) begin
          send_all(x + 48'(f), block_bits(f, f + 1));
          scripts_drain();
          wait_cycles(20);
          expect_frontiers(x + 48'(f + 2), $sformatf("walk in the block of L = %0d", x + 48'd63));
        end
        all_ack(x + 48'd63);
        x = x + 48'd64;
      end
      wait_cycles(20);
    endtask

    task kept_ack_words();
      seq_t x;
      replicas_manual();
      x = {model.next_seq[47:6], 6'b0} + 48'd64;
      for (int k = 0; k < 4; k++) begin
        int low;
        low = k % 2 == 0 ? 10 : 38;
        kept_ack_over_merge(x, low, 1 + k / 2, low - 5);
        x = x + 48'(64 * (2 + k / 2));
      end

      // B in the merge's own block, four above the merged frontier
      kept_ack_over_merge(x, 10, 0, 16);
      x = x + 48'd64;
      kept_ack_over_merge(x, 38, 0, 44);
      wait_cycles(20);
    endtask

    // Replicas enabled by one write of REPLICA_EN while two others hold NC at
    // x + 20, each sending a selective ack in the same cycle, swept across the
    // cycle in which the write acts. The control acks B = x + control_at, above
    // NC with no bits. The others ack B at or below NC in NC's block with the
    // bits from B up to x + 25. The write acts at one edge, so the acks must be
    // dropped by every joining replica or applied by every one of them, and the
    // sweep must see both.
    task enable_sweep(bit [5:0] joining, int control, int control_at = 23);
      seq_t x;
      seq_t value;
      seq_t reached;
      longint transfer;
      bit [5:0] applied;
      bit [5:0] dropped;
      int first_applied;
      string what;
      first_applied = -1;
      for (int delay = 0; delay < 12; delay++) begin
        what = $sformatf("replicas %b enabled with acks %0d cycles behind the write", joining, delay);
        x = {model.next_seq[47:6], 6'b0} + 48'd64;
        fill_to(x + 48'd40);
        all_ack(x + 48'd20);
        wait_commit(x + 48'd19, 400, what);
        set_replicas(~joining);
        wait_cycles(40);

        fork
          set_replicas(6'h3F);
          begin
            int low;
            wait_cycles(delay);
            low = 20;
            for (int r = 0; r < REPLICAS; r++)
              if (r == control)
                send_ack(r, x + 48'(control_at));
              else if (joining[r]) begin
                send_ack(r, x + 48'(low), block_bits(low, 25));
                low = low - 4;
              end
          end
        join
        scripts_drain();
        wait_cycles(40);

        // one fate for every joining replica
        applied = 0;
        dropped = 0;
        transfer = ack_transfer_cycle[control];
        for (int r = 0; r < REPLICAS; r++)
          if (joining[r]) begin
            if (ack_transfer_cycle[r] != transfer)
              fail($sformatf("%s: ack of replica %0d taken at cycle %0d, the control's at %0d",
                             what, r, ack_transfer_cycle[r], transfer));
            reached = (r == control) ? x + 48'(control_at) : x + 48'd26;
            read_seq(REG_FRONTIER + 12'(8 * r), value);
            if (value == x + 48'd20)
              dropped[r] = 1;
            else if (value == reached)
              applied[r] = 1;
            else
              fail($sformatf("%s: FRONTIER(%0d) %0d, expected NC %0d or %0d", what, r, value,
                             x + 48'd20, reached));
          end
        if (applied != 0 && dropped != 0)
          fail($sformatf("%s: replicas %b applied the acks of one cycle and replicas %b dropped them",
                         what, applied, dropped));
        if (applied != 0 && first_applied < 0)
          first_applied = delay;
        if (applied == 0 && first_applied >= 0)
          fail($sformatf("%s: acks dropped after the write had acted", what));
        all_ack(x + 48'd40);
      end
      if (first_applied <= 0)
        fail($sformatf("replicas %b enabled with acks: the sweep did not cross the write", joining));
      note($sformatf("replicas %b enabled with acks: applied from %0d cycles behind the write",
                     joining, first_applied));
    endtask

    // D4: a run across the 48-bit wrap
    task test_wrap();
      seq_t start;
      power_on();
      start = 48'hFFFF_FFFF_FFFF - 48'd299;
      start_unit(start, 6'h3F, 4);
      replicas_mix(2);
      for (int k = -5; k < 6; k++)
        replicas[3].lose[48'(k)] = 1;
      replicas[3].selective = 1;
      cmt_percent = 85;
      rtx_percent = 85;
      source_active = 1;
      while (sdiff(model.next_seq, 48'd150) < 0)
        @(negedge core_clk);

      // a lagging ack from before the wrap
      send_ack(4, 48'hFFFF_FFFF_FFFF - 48'd40, 64'hFFFF_FFFF_FFFF_FFFF);
      send_ack(5, 48'hFFFF_FFFF_FFC0, 64'hFFFF_FFFF_FFFF_FFFF);
      while (sdiff(model.next_seq, 48'd900) < 0)
        @(negedge core_clk);
      settle("wrap");
      if (model.next_seq[47:32] != 0)
        fail("the run did not cross the wrap");
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "latency":  test_latency();
        "backlog":  test_backlog();
        "stale":    test_stale();
        "wrap":     test_wrap();
        "gaps":     test_gaps();
        "resets":   test_resets();
        "regs":     test_regs();
        "loss":     test_loss();
        "model":    test_model();
        "config":   test_config();
        "errors":   test_errors();
        default:    fail($sformatf("unknown test %s", name));
      endcase
    endtask
