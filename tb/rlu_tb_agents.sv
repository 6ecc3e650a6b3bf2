// Replica models for the top-level testbench
package rlu_tb_pkg;

  import rlu_ref_pkg::*;

  function automatic logic [127:0] ack_beat(seq_t base, bit [63:0] bitmap);
    return {2'b00, 14'b0, bitmap, base};
  endfunction

  function automatic logic [127:0] gap_beat(seq_t first, int count);
    logic [127:0] beat;
    beat = 0;
    beat[127:126] = 2'b01;
    beat[57:48] = count[9:0];
    beat[47:0] = first;
    return beat;
  endfunction

  typedef struct {
    seq_t   first;
    seq_t   finish;
    longint asked;
  } range_t;

  function automatic bit chance(int percent);
    return ($urandom % 1000) < percent * 10;
  endfunction

  // A matching-engine replica: takes live beats and replays, acks what it
  // holds and asks for what it misses.
  class replica_agent;

    // what it holds: everything below contiguous, and held[] above it
    seq_t     contiguous;
    bit       held[seq_t];
    bit       lose[seq_t];

    // behaviour
    bit       automatic_acks;
    bit       automatic_gaps;
    bit       selective;
    bit       hold;             // offers no new beat
    int       loss_percent;     // tenths are not needed
    int       burst_left;       // lose this many live records in a row
    int       ack_every;
    int       gap_wait;
    int       stale_percent;    // acks that keep an older base of the block
    int       duplicate_percent;
    int       retry_cycles;

    // gap bookkeeping
    int       max_requests;
    range_t   requested[$];
    longint   hole_seen [seq_t];
    longint   next_hole_check;

    // port
    logic [127:0] script[$];
    bit       port_valid;
    logic [127:0] port_data;
    logic [127:0] last_sent;
    bit       sent_any;
    int       records_since_ack;
    bit       ack_due;
    int       transfers;

    function new();
      automatic_acks = 1;
      automatic_gaps = 1;
      selective = 0;
      hold = 0;
      loss_percent = 0;
      burst_left = 0;
      ack_every = 1;
      gap_wait = 16;
      stale_percent = 0;
      duplicate_percent = 0;
      retry_cycles = 6000;
      max_requests = 1;
      port_valid = 0;
      port_data = 0;
      last_sent = 0;
      sent_any = 0;
      transfers = 0;
      restart(0);
    endfunction

    // new run from start, keeping any beat already on the port
    function void restart(seq_t start);
      contiguous = start;
      held.delete();
      lose.delete();
      requested.delete();
      hole_seen.delete();
      next_hole_check = 0;
      script.delete();
      records_since_ack = 0;
      ack_due = 0;
      burst_left = 0;
    endfunction

    // everything below start counts as held (enable while running)
    function void join_at(seq_t start);
      restart(start);
    endfunction

    // Pushing through replicas[r].script from the bench class keeps only
    // one entry in Verilator 5.046, so scripts are filled through this method.
    function void push(logic [127:0] beat);
      script.push_back(beat);
    endfunction

    // What a scripted ack claimed is held from now on. Deleting inside a
    // foreach ends Verilator 5.046's walk of the array after the first delete,
    // so the sequences passed over are collected first.
    function void claim(seq_t frontier);
      seq_t passed[$];
      if (sdiff(frontier, contiguous) <= 0)
        return;
      contiguous = frontier;
      foreach (held[s])
        if (sdiff(s, contiguous) < 0)
          passed.push_back(s);
      foreach (passed[i])
        held.delete(passed[i]);
      while (held.exists(contiguous)) begin
        held.delete(contiguous);
        contiguous = contiguous + 1;
      end
    endfunction

    function void receive(seq_t seq, bit from_live);
      if (from_live) begin
        if (lose.exists(seq)) begin
          lose.delete(seq);
          return;
        end
        if (burst_left > 0) begin
          burst_left--;
          return;
        end
        if (loss_percent > 0 && chance(loss_percent))
          return;
      end
      records_since_ack++;
      if (records_since_ack >= ack_every) begin
        ack_due = 1;
        records_since_ack = 0;
      end
      if (sdiff(seq, contiguous) < 0)
        return;
      if (seq == contiguous) begin
        contiguous = contiguous + 1;
        while (held.exists(contiguous)) begin
          held.delete(contiguous);
          contiguous = contiguous + 1;
        end
        ack_due = 1;
      end else
        held[seq] = 1;
    endfunction

    // ranges it misses below log_end, lowest first
    function void find_holes(seq_t log_end, ref range_t holes[$]);
      longint offsets[$];
      longint cursor;
      longint limit;
      holes.delete();
      foreach (held[s])
        offsets.push_back(sdiff(s, contiguous));
      offsets.sort();
      cursor = 0;
      foreach (offsets[i]) begin
        if (offsets[i] > cursor)
          holes.push_back('{first: contiguous + 48'(cursor), finish: contiguous + 48'(offsets[i]), asked: 0});
        cursor = offsets[i] + 1;
      end
      limit = sdiff(log_end, contiguous);
      if (limit > cursor)
        holes.push_back('{first: contiguous + 48'(cursor), finish: log_end, asked: 0});
    endfunction

    function bit covered(seq_t seq);
      foreach (requested[i])
        if (sdiff(seq, requested[i].first) >= 0 && sdiff(seq, requested[i].finish) < 0)
          return 1;
      return 0;
    endfunction

    // ask for holes that have stood for gap_wait cycles
    function void plan_requests(longint now, seq_t log_end);
      range_t holes[$];
      longint seen [seq_t];
      for (int i = requested.size() - 1; i >= 0; i--)
        if (sdiff(requested[i].finish, contiguous) <= 0 || now - requested[i].asked > retry_cycles)
          requested.delete(i);
      find_holes(log_end, holes);
      foreach (holes[i]) begin
        seq_t first;
        longint count;
        first = holes[i].first;
        seen[first] = hole_seen.exists(first) ? hole_seen[first] : now;
        if (now - seen[first] < gap_wait || covered(first) || requested.size() >= max_requests)
          continue;
        count = sdiff(holes[i].finish, first);
        if (count > LOG_RECORDS)
          count = LOG_RECORDS;
        script.push_back(gap_beat(first, int'(count)));
        requested.push_back('{first: first, finish: first + 48'(count), asked: now});
      end
      hole_seen = seen;
    endfunction

    function logic [127:0] make_ack();
      seq_t base;
      seq_t block;
      bit [63:0] bitmap;
      base = contiguous;
      if (sent_any && duplicate_percent > 0 && chance(duplicate_percent))
        return last_sent;
      if (selective && stale_percent > 0 && sent_any && last_sent[127:126] == 2'b00 &&
          last_sent[47:6] == contiguous[47:6] && sdiff(last_sent[47:0], contiguous) <= 0 &&
          chance(stale_percent))
        base = last_sent[47:0];
      bitmap = 0;
      if (selective) begin
        block = {base[47:6], 6'b0};
        /*verilator unroll_disable*/
        for (int i = 0; i < 64; i++) begin
          seq_t s;
          s = block + 48'(i);
          if (sdiff(s, contiguous) < 0 || held.exists(s))
            bitmap[i] = 1;
        end
      end
      return ack_beat(base, bitmap);
    endfunction

    // next beat for the port, once a cycle after the transfers
    function void step(longint now, seq_t log_end);
      if (port_valid || hold)
        return;
      if (automatic_gaps && now >= next_hole_check) begin
        next_hole_check = now + 8;
        plan_requests(now, log_end);
      end
      if (script.size() != 0) begin
        port_data = script.pop_front();
        port_valid = 1;
        return;
      end

      if (automatic_acks && ack_due) begin
        port_data = make_ack();
        port_valid = 1;
        ack_due = 0;
      end
    endfunction

    function void transferred();
      last_sent = port_data;
      sent_any = 1;
      port_valid = 0;
      transfers++;
    endfunction

  endclass

endpackage
