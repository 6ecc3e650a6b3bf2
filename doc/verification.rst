Epinal-RLU verification
=======================

The unit is verified by one self-checking top-level testbench, ``rlu_tb``,
written from the Epinal-RLU interface without reference to the RTL's
internals. It drives every port of ``rlu`` and judges the unit only by what it
sees at the ports and in the registers. A SystemVerilog reference model,
``rlu_ref``, serves as its scoreboard. The bench runs under Verilator 5
(``--binary --timing``) and is run by ``signoff`` in twelve runs, each named by
``+test=NAME`` and, where the run is random, ``+seed=N``.

How the bench works
-------------------

The bench sits around the unit the way the chip does. A record source plays
the sequencer core, six replica models play the matching engines behind the
replica links, a commit sink and a retransmit sink take the two output
streams, and an AXI4-Lite master on ``cfg_clk`` plays software. ``ptp_time``
is a nanosecond counter that rolls into the seconds field once in most runs.
``cfg_clk`` is generated from the same timing loop as ``core_clk`` at twice its
period, so every ``cfg_clk`` rising edge is a ``core_clk`` rising edge.
``scan_en`` and ``scan_in`` are held at 0.

Each replica model keeps what it really holds, loses live records on purpose
(at random, in bursts or at chosen sequences), acks what it holds, either
cumulatively or with the bitmap of the block it is filling, and asks for every
hole that has stood for a few cycles. Some replicas repeat an older base of
their block or send duplicates. A test can also take a replica over and send
exact ack beats, which is how the worked cases of the interface and of the
design review are driven.

All checking happens in one procedure at each ``core_clk`` edge, which samples
the outputs as the edge sees them and feeds every transfer to the model. The
interface leaves some timing to the design (how many cycles a register write
takes to act, how far the commit point lags an ack), and the model keeps a
bound wherever that is so. Each replica frontier is a range whose lower end
the unit must reach and whose upper end it must never pass, a register change
opens a window in which the old and the new setting both stand, and each error
bit knows whether it must, may or must not be set. Once traffic settles every
range closes, and the bench then compares every register with the model.

Checks
------

============================ =============================================================
Port or register             Checked
============================ =============================================================
``in_tready``                low for a first beat while ``ENABLE`` is 0, high for every
                             second beat, never lets a first beat in when the log must be
                             full, and stops ingress at exactly 512 records above the base
``live_*``                   every accepted beat exactly four cycles after its ingress,
                             with its data, ``live_last`` and a ``live_mask`` equal to
                             ``REPLICA_EN``, the same on both beats; nothing else
``ackN_ready``               low while stopped, high for a disabled replica, all six acks
                             taken in one cycle, a second gap request held while one is
                             parked, acks of a parked replica still taken, and no ack
                             waiting more than 12 cycles while all six replicas have
                             bitmap jobs
``rtx_*``                    two beats per record with ``rtx_last`` on the second, no
                             interleaving, data equal to the record as it arrived, every
                             record asked for by an accepted request of that replica and in
                             sequence order, every request served in full, stable while
                             waiting
``cmt_*``                    every commit in sequence order and exactly once, its header
                             from the record, released only when the quorum holds it, the
                             stamp equal to ``ptp_time[63:0]`` two cycles before the beat
                             first appears, stable while waiting, and every commit the
                             quorum allows released once traffic settles
``axil_*``                   responses only after the address (and data) were taken, OKAY
                             or SLVERR only, SLVERR with read data 0 for unmapped addresses
``irq``                      equal to ``ERR_STATUS`` and ``IRQ_ENABLE`` whenever the model
                             knows both
Registers                    reset values, byte strobes, reserved bits, read-only writes,
                             ``ERR_STATUS`` event by event, and ``NEXT_SEQ``, ``BASE``,
                             ``COMMIT_SEQ``, every ``FRONTIER``, the three counters,
                             ``CONTEXT_BUSY``, ``GAP_PARKED`` and ``STATUS`` at every
                             settling point, every ``FRONTIER`` after each step of the
                             frontier walks, and ``BASE`` while a context holds the
                             lowest point
Resets                       every core-side valid and ready low from 8 cycles after the
                             core reset port falls until software sets ``ENABLE`` again,
                             every ``axil_*`` output and ``irq`` low from 8 cycles after
                             the cfg reset port falls, and the outcome of an access caught
                             by either reset
============================ =============================================================

The bench fails with ``BENCH FAIL`` and the reason on the first violation and
stops. A watchdog ends any run that passes 400,000 cycles, and every wait in a
test has its own limit. The last line of a passing run is ``BENCH PASS``.

The protocol checks on outputs wait for a reset of the logic behind them,
because before it a port shows whatever its flops powered up to (Epinal-RLU
interface, Clocks and resets). The core-side checks need the core logic out of
a reset that the bench has seen, from 3 cycles after ``core_rst_n`` rises. The
AXI4-Lite response hold checks (BVALID and BRESP held until BREADY, RVALID,
RRESP and RDATA until RREADY) start 4 cycles after ``cfg_rst_n`` rises. Every
reset stops them and every release starts them again. Without this, the
``resets`` run, which starts with both resets high, judged the power-up state
of the B and R channels at cycle 3 or 5 in the gate-level runs from random
starts. The case ``tests/cases/axil_response_drop.sv`` wraps the bench, holds
BREADY low after the second cfg reset of the ``resets`` run, and forces BVALID
low one cfg cycle after the response is first seen waiting (``+drop_read``
drops RVALID instead). Its header gives the commands. The bench stops at cycle
2259 with ``BENCH FAIL: BVALID or BRESP changed before BREADY``, on the RTL
and on the synthesized netlist from all ones and from three random starts, and
on the RTL after the first, third and tenth cfg reset as well. Note that the
master raises BREADY as soon as AW and W are taken, so in the twelve runs no
write response ever waits and only the R hold check is reached.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 42 33 15

   * - Run
     - What it drives
     - What it checks beyond the common checks
     - Covers
   * - ``workload``
     - ``in_tvalid`` held high, all six replicas acking every record or
       every few records, cumulative and selective, with losses and replays,
       commit and retransmit sinks ready 90% of the time. Then four replicas
       lose a burst of 48 records each while live load stays full.
     - ``FIGURE cycles_per_record`` over 3,000 cycles and
       ``FIGURE cycles_per_rtx_beat`` while two or more requests replay, both
       at most 2.0, and ``in_tready`` high throughout the second window
     - D1, throughput; gives the activity for power
   * - ``latency``
     - One record at a time with scripted acks: all six replicas acking in
       the same cycle at ``QUORUM`` 1 to 6, then each replica in turn
       completing a quorum of four, then a cumulative ack whose frontier word
       still holds bits stored below the frontier. All six replicas sending
       40 acks each that become merge jobs. A commit held on ``cmt_ready``
       for 60 cycles.
     - ``FIGURE live_latency_cycles`` (exactly 4) and
       ``FIGURE commit_latency_cycles`` (at most 12), six acks taken in one
       cycle, no commit before the quorum, no ack waiting more than 12
       cycles at its port while the merge jobs contend, and no frontier moved
       by them
     - D1
   * - ``backlog``
     - Full live load. Three replicas held back for 200 cycles at
       ``QUORUM`` 4, then released. Later ``cmt_ready`` held low for 1,300
       cycles, then released.
     - The backlog drains at one commit per cycle (within 10% and 4 cycles),
       ``FIGURE commit_drain_cycles_per_commit``, ``STATUS.LOG_FULL`` and every
       ``FRONTIER`` equal to the model's, 512 above the base for the replica
       that acks every record, while commits are held, and 400 held commits
       leaving in at most 440 cycles
     - D3, D12
   * - ``stale``
     - Replica 2 loses record 100, acks B = 100 with bits 101 to 103 and is
       repaired. At 612 and again at 1124 it acks B = 613 and B = 1125 at
       ``QUORUM`` 3 with only two other replicas past them. The same after a
       cfg reset, a core reset, both resets, and after disabling and enabling
       the replica. An ack with its base behind the log base. Stale and
       duplicate acks from a replica that decides the commit point. Then,
       twice, one replica holds the base at a 512-aligned X while the other
       five sit at X + 449 and ack every B from X + 448 down to X with an
       empty bitmap (replica 0 holds the base first, then replica 5).
     - No commit at 613 to 615 (and the later laps) without real holders,
       the frontier register at B, the bits of an ack behind the base applied
       without error and the last commits released, no change from stale
       acks one and two laps back or 900 below the base, and every
       ``FRONTIER`` still at X + 449 after the acks at each distance below it
     - D2, D4, R2, R3
   * - ``wrap``
     - Traffic from 300 below 2^48 to 900 above it, with losses, a burst
       lost across the wrap and acks from before the wrap sent after it
     - Every check across the wrap, ``NEXT_SEQ_HI`` back at 0
     - D4
   * - ``gaps``
     - All but two contexts busy with long replays and the retransmit sink
       stopped, then both sequences of the design review, then all but one
       context busy and requests from two replicas in consecutive cycles.
       Every context busy and every replica parked, each sending a store,
       a cumulative ack and a stale ack back to back. Contexts 1 to 7 in
       turn holding the lowest read point, five below the others. Then
       6,500 cycles of full ingress in which replicas 0 and 1 in turn send a
       valid one-record gap request just below L every four cycles, while
       every eight cycles replicas 0 to 4 ack L and replica 5 acks L - 40.
     - ``CONTEXT_BUSY`` and ``GAP_PARKED`` at each step, the parked replica's
       acks still taken, its second request held with ``ack0_ready`` low,
       ingress stopped at exactly 512 above the parked request, every replay
       reading its own records, no deadlock, every parked replica's
       ``FRONTIER`` at its cumulative ack, ``BASE`` at the lowest read
       point. Under the stream of gap requests, ``NEXT_SEQ`` minus ``BASE``
       at most 60 at every read (44 to 47 are seen) and ``in_tready`` never
       low, because requests that park must not hold the base still
     - D5, D11
   * - ``resets``
     - Both resets from a random start at random times, each reset alone
       and both together in mid-traffic at the minimum lengths, a restart at
       a start sequence 100,000 higher with acks left in flight and one
       200,000 lower, and each reset at each cycle of a register write and a
       register read (16 core offsets, 8 cfg offsets). With the unit running,
       a write of ``IRQ_ENABLE`` whose W comes three cfg cycles after its AW
       and a read of ``QUORUM`` whose AR is taken one cfg cycle behind the
       AW, with a core reset 1 to 7 cycles after the AR. A write whose AW is
       taken just before a core reset and whose W comes after it.
     - Idle ports, register reset values, an access in the first cycle after
       every reset, SLVERR for an access caught by a core reset and never an
       effect with it, a lost response only with a cfg reset, stale acks after
       the restart taken by the rules. Every access that the front end held,
       whole or in part, while the core was in reset answered SLVERR (the
       read with data 0) and ``IRQ_ENABLE`` still 0 after it
     - D6, D7
   * - ``regs``
     - Every register after reset, byte strobes, reserved bits, writes to
       read-only registers, six unmapped addresses, AW leading W and W
       leading AW, a write and a read of one register offered together, time
       snapshots while stopped and running
     - As listed, with the snapshot inside the write's window
     - D6
   * - ``loss``
     - Heavy random loss and bursts, selective acks that keep older bases
       and duplicates, up to four requests per replica, the retransmit sink
       ready 40% of the time
     - ``CONTEXT_BUSY`` and ``GAP_PARKED`` read every 300 cycles, every
       replay and commit
     - D10, R1
   * - ``model``
     - The nine counterexample sequences of the protocol model, from
       S = 2^48 - 320, which include the interface's worked example of the
       frontier rule, with an ack that waits at its port in L's block
       between numbers 5 and 6, then the frontier walk in 16 blocks, an ack
       right behind a merge in 6 blocks, three sweeps of replicas enabled
       with acks in flight and a walk across the block of L (see below)
     - As listed below
     - R1, protocol model
   * - ``config``
     - Nothing acked until the log is full, five replicas released while
       the sixth holds the base, the sixth disabled and enabled again while
       running, then ten changes of ``QUORUM`` and ``REPLICA_EN`` under
       traffic with losses, with ``QUORUM`` 0 and 7 among them. Then, four
       times each, fifteen commits due with ``cmt_ready`` high 30% of the
       time (replica 0 at NC + 15, the others at NC + 3) and the commit point
       lowered 20 cycles after the acks, by writing ``QUORUM`` 2 or 0 at
       ``QUORUM`` 1, or by disabling replica 1, the other holder of
       NC + 15 at ``QUORUM`` 2.
     - Exactly 512 records taken, ``STATUS.LOG_FULL``, ingress resuming the
       moment the holding replica is disabled, ``live_mask`` on every record,
       a replica enabled again starting at the next commit. No commit at or
       above NC + 3 (none at all for ``QUORUM`` 0) first presented later than
       one cycle after the write's response, except the one commit that was
       already released behind the beat waiting on ``cmt_*``, which must be
       presented in the cycle after that beat is taken
     - D13, D14, R2
   * - ``errors``
     - Each ingress and ack error: ``in_tlast`` wrong on either beat, a
       sequence gap, an ack ahead of the log, gap requests with count 0 and
       513, at L and below the base, kinds 10 and 11, ``QUORUM`` 0, 7 and
       above the enabled count. An ack with B = L + 1 and then B = L from
       each replica. A W1C during a stream of errors. Acks from a disabled
       replica. A stop in mid-traffic and a restart. Then replays held on
       ``rtx_ready`` and stopped: replicas 0 to 3 ask for 30 records each,
       ``rtx_ready`` falls 30 or 31 cycles later, and 30 cycles after that
       ``ENABLE`` is cleared, with a restart at S + 100,000 or at the old
       ``NEXT_SEQ`` (with and without 500 records of the new run logged
       before ``rtx_ready`` rises), or the four replicas are disabled and
       enabled again.
     - The ``ERR_STATUS`` bit, ``irq`` with only that bit enabled and with
       every other bit enabled, W1C clearing it, the bit kept when cleared
       while events go on, the dropped record never sent, commits stopping
       and resuming with the quorum. After the stop or the disable at most
       three records of the stopped replays leave (those already read from
       the log), each the next one owed to its replica and with the data it
       was logged with, and ``BASE`` equals ``NEXT_SEQ`` in the new run once
       its records are acked, so no old context holds it
     - D13, R3

Every run also ends with a settling point and its register comparison.

Protocol model counterexamples
------------------------------

The Epinal-RLU protocol model lists nine sequences that its broken variants
fail on. The ``model`` run drives each of them at full size, in sequence
order from S = 2^48 - 320, so that the later ones cross the wrap.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - No.
     - Sequence
     - Checked
   * - 1
     - f(2) = S + 64, L = S + 100, B = S + 70 with bits 0 to 9, then bit 11, then bit 10
     - FRONTIER(2) = S + 74, no commit of S + 74 at ``QUORUM`` 6, then 74 and 76
   * - 2
     - replica 0 holds S + 64, misses S + 65, acks B = S + 65 with bit 0
     - FRONTIER(0) stays at S + 65
   * - 3
     - replica 0 at S + 14 asks for S + 14 with N = 1 until one request parks, then acks S + 14 after the first replay
     - GAP_PARKED = 1, then BASE at most S + 14 while the request is parked, and the replay carries record S + 14
   * - 4
     - replica 3 stores bits 1 to 63 of block S + 128, two laps later acks B = S + 1153 with no bits
     - FRONTIER(3) = S + 192 after B = S + 129, and S + 1153 two laps later
   * - 5
     - replica 4 stores S + 201, is disabled and enabled at NC = S + 200, acks B = S + 201
     - FRONTIER(4) = S + 200 after the enable, then S + 201, no commit of S + 201 at ``QUORUM`` 2 until a second replica holds it
   * - 6
     - two acks on one word in consecutive cycles, from S + 576 (S + 64 one lap on)
     - FRONTIER(1) = S + 583 after the replay and B = S + 581
   * - 7
     - a selective ack that stores bits, with the replica's disable 0 to 11 cycles behind it
     - FRONTIER(5) = NC after the enable, and NC + 1 after a cumulative ack, at every offset
   * - 8
     - base S + 2000, L = S + 2400, replica 4 at S + 2050
     - no effect and no error for B = S + 1100, ``ACK_AHEAD`` alone for B = S + 2401
   * - 9
     - ``QUORUM`` 1, replica 0 fills its frontier over stored bits
     - commit latency at most 12 cycles through the bitmap pipeline, printed with the fast case

Three sequences differ from the model's text. In number 3 the bench asks
one request at a time until ``GAP_PARKED`` shows the park, because the
retransmit queue can take in a one-record replay and free its context, and
the interface doesn't give the queue's depth. Number 6 runs one log lap on,
because S + 64 is already used by numbers 1 and 2. Number 7 sweeps the offset
between the ack and the disable, since the cycle in which a register write
acts isn't visible at the ports. The 12-cycle check in number 9 is the
interface's figure for an ack through the bitmap pipeline.

Ack at the log end
------------------

Between numbers 5 and 6 every frontier stands at S + 260, in the last block
before the wrap, X = S + 256 = 2^48 - 64. The bench sends records up to
L = X + 40, so every bit of L from 6 to 47 is 1, and clears ``ERR_STATUS``.
Every replica then sends two acks back to back. The first, B = X + 4 with the
bit of X + 6, stores a bit and goes to the bitmap pipeline, so the second
waits at the port while the store is in flight. The second has B = X + 30 and
every bit from B to the end of the block. Only the held sequences below L
count, so every ``FRONTIER`` must read exactly X + 40, and ``ERR_STATUS`` must
still read 0, because the bits above L are dropped without error.

Frontier walk
-------------

After the nine sequences, the ``model`` run repeats the interface's worked
example of the frontier rule on all six replicas at once, moved to start at
position p of a block X, and carries it on over a hole, a stored bit and a
full word. It runs in 16 consecutive blocks, so each of the eight bitmap words
is used twice, first with p = 10 and then with p = 38. Each step sends the
same ack from every replica in the same cycle, so the six bitmap jobs of a
step also meet at the arbiter. Every ``FRONTIER`` is read after each step.

The walk starts from a cumulative ack of X + p. Positions are within X.

==== ========================================== ========== ==========
Step Ack from every replica                     f (p = 10) f (p = 38)
==== ========================================== ========== ==========
1    B = p + 6, bits p to p + 9                 20         48
2    B = p + 10, bit p + 11, then a stale copy  20         48
     of B = p + 10 with no bits in the next
     cycle
3    B = p + 10, bit p + 10                     22         50
4    B = p + 14, bit p + 18                     24         52
5    B = p + 17                                 27         55
6    B = p + 18                                 29         57
7    B = p + 19, bits p + 20 to 63              29         57
8    B = p + 20                                 64         64
==== ========================================== ========== ==========

Step 3 merges the frontier's own bit with the one stored in step 2, starting
from a frontier at position 20 or 48. Step 4 stores a bit above a hole, and
with p = 10 its B lies below position 27, where step 5 must stop. Step 8 is
the move off a full word to the start of the next block.

Ack behind a merge
------------------

The walk is followed by six blocks in which an ack comes right behind one
that merges. Every replica sends the same acks, and every ``FRONTIER`` is
read after steps 2 and 3. Positions are within the block X, and p is 10 in
the first, third and fifth blocks and 38 in the others. In the first four
blocks B' = 64k + p - 5, with k = 1 in the first two and k = 2 in the next
two. In the last two blocks B' = p + 6.

==== ============================================= ===========
Step Ack from every replica                        f
==== ============================================= ===========
1    B = p                                         p
2    B = p, bit p + 1                              p
3    B = p, bit p, then in the next cycle          B'
     B = B' with no bits
==== ============================================= ===========

In step 3 the first ack merges f up to p + 2, and the second ack waits while
the merge is in flight. In the first four blocks its B lies k blocks above f,
at a position in its block below the merged frontier's. In the last two it
lies in f's own block, four above the merged frontier. Either way it must
still take f to B.

Enable with acks in flight
--------------------------

Last, three sweeps enable replicas while their acks arrive, at ``QUORUM`` 2.
Each step of a sweep takes a new block X, sends records up to X + 40 and lets
every replica ack X + 20, so NC stands at X + 20. One write of ``REPLICA_EN``
then disables the joining replicas and a second enables them again. They send
a selective ack in the same cycle, 0 to 11 cycles after the second write is
queued, one offset a step:

============ ======================================= ==================
Replica      Ack                                     f once applied
============ ======================================= ==================
control      B = X + 23, or X + 24 in the third      B
             sweep
others       B = X + 20, X + 16 and X + 12 in turn,  X + 26
             with every bit from B to X + 25
============ ======================================= ==================

Each ``FRONTIER`` must then read X + 20 (the ack was dropped) or the value in
the table (it was applied). The joining replicas are enabled by one write, so
their acks of one cycle must all be dropped or all be applied. Once they are
applied at one offset they must be applied at every later one, and each sweep
must see both outcomes. The first sweep enables replicas 0 to 3 with replica 3
as the control, and the second replicas 2 to 5 with replica 2 as the control,
so every replica sends the ack at or below NC once. The third enables
replicas 4 and 5 with replica 5 as the control, whose B = X + 24 lies above
NC = X + 20 by bit 3 of its position, while replica 4 acks X + 20. In all
three sweeps the acks are applied from offset 6 on.

Walk below the log end
----------------------

The ``model`` run ends with two walks across the block that holds L, with
L = X + 63. From a cumulative ack of X every replica sends B = f with the
bits of f and f + 1, so each ack moves f by two, and every ``FRONTIER`` is
read after each step. A second walk does the same from X + 1 in the next
block. Every bit from 2 to 61 thus passes the cut at L both as a held bit and
as the missing one that must stop the frontier.

Figures
-------

================================== ========= ============ ======================================
Figure                             Run       Limit        Measured as
================================== ========= ============ ======================================
``cycles_per_record``              workload  2.0          3,000 cycles over the records accepted
                                                          in them, ``in_tvalid`` high throughout
``cycles_per_rtx_beat``            workload  2.0          cycles from the first to the last
                                                          retransmit beat while two or more
                                                          requests replay, over those beats
``live_latency_cycles``            latency   5            ingress transfer to the live beat
``commit_latency_cycles``          latency   12           ack transfer to the cycle the commit
                                                          first appears on ``cmt_*``, the worst
                                                          over every uncontended case
``commit_drain_cycles_per_commit`` backlog   1.1          cycles over commits while a backlog
                                                          drains
================================== ========= ============ ======================================

Readings of the interface
-------------------------

Where the interface leaves a choice to the design, the bench accepts every
outcome the text allows. These are the margins it uses, so that a failure can
be told from a margin that is too tight.

* A register write is taken to act somewhere between its first valid and 32
  cycles after its response. In that window the old and new values of
  ``QUORUM``, ``REPLICA_EN``, ``ENABLE`` and ``IRQ_ENABLE`` are both
  accepted, and acks of a replica whose enable is changing only bound its
  frontier.
* When an old setting expires, the model still accepts up to four commits
  beyond the next one on ``cmt_*`` as released under it, and the same after
  ``ENABLE`` is cleared. The interface allows one, the commit in the register
  behind a waiting beat, and the config run's lowered commit point test holds
  the design to that.
* An error event may take 8 cycles to show in ``ERR_STATUS``. A quorum error
  raised by a register write is dated at the write's response.
* A unit enabled with an invalid quorum may or may not set
  ``ERR_STATUS.QUORUM_INVALID`` in the model. The interface sets the bit when
  ``ENABLE`` rises with an invalid quorum, and no run checks that case.
* Kinds 10 and 11 from a disabled replica may or may not set
  ``ERR_STATUS.ACK_KIND``. Every other ack beat of a disabled replica is
  dropped without error.
* A gap request whose first sequence lies between the bench's bounds on the
  base, or between its bounds on L, may be accepted or refused, and its
  replay may be cut short. The tests keep their requests clear of both.
* A request whose replica is disabled may still get the records that were
  already read from the log when the disable acted. A record that both such
  a request and a later request of the same replica wait for is counted for
  the later one.
* The core side is taken to be in reset from 8 cycles after
  ``core_rst_n`` falls, and the cfg side from 8 cycles after ``cfg_rst_n``
  falls. Before that, outputs are not judged.
* An access caught by a core reset may be answered OKAY (performed before the
  reset) or SLVERR (not performed). A register written that way reads either
  its reset value or the written one, and never the written one after
  SLVERR.
* ``ackN_ready`` is required high only for a disabled replica and for six
  cumulative acks offered together. A lane may hold it low while its own
  bitmap work is in flight, as the protocol model's pipeline does.
* The interface gives no bound on how long an ack may wait at its port. The
  Epinal-RLU specification serves bitmap jobs round-robin by replica, so
  while all six replicas have jobs an ack waits for at most five jobs of
  other replicas, one a cycle, then its lane cycle, the four cycles of its
  own job and the port register. The bench allows 12 cycles. The longest
  wait seen is 9.
* After a restart the bench may leave acks from before it on the ack ports,
  but only with a start sequence at least 100,000 away from the old numbers,
  so that each such ack is plainly ahead of the log or behind the base. The
  protocol model asks software to keep old acks off the ports altogether,
  because one that lands inside the new window could move a frontier.
* An access takes effect at the one core edge that performs it, so replicas
  enabled by one write of ``REPLICA_EN`` are enabled at the same edge. Acks
  that they transfer in one cycle are therefore either all applied or all
  dropped. Which cycle that is, relative to the write, is not visible at the
  ports, so the bench sweeps the acks across it.

Not checked
-----------

* Scan. ``scan_out`` is not looked at, and shift mode is covered by the scan
  shift simulation, not by this bench.
* The order of records between contexts, which the interface leaves free, and
  which context a request takes.
* That a request parks only when every context is busy, except where the
  retransmit sink is stopped so that busy contexts stay busy (``gaps``).
* The exact cycle at which ``ERR_STATUS``, ``irq``, a register change or a
  frontier takes effect, beyond the margins above.
* ``BASE``, ``COMMIT_SEQ`` and ``FRONTIER`` while traffic runs, except where
  the test holds them still. The two halves of a 48-bit register are not
  read together, so they are compared only at settling points.
* ``LOG_FULL`` at any moment other than a settled or a deliberately full log.
* The W1C race is driven with events in every cycle around the clear, not
  aligned to one cycle, because the cycle in which the write acts is not
  visible.
* The slowest retransmit rate. The workload run measures the rate in the step
  that its traffic happens to take with the live records (1.048 cycles per
  beat). Several contexts one cycle out of step, which the specification
  gives as the slow case under Throughput, are not driven against the limit.
* Reset lengths above the minimum, and resets shorter than the minimum.
* Whether a stale bitmap bit would survive scan shift: the bench does not
  shift.

Surviving mutants
-----------------

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, against bars of 26 and 14 caught. Run ``mut_r06`` caught 29 and
19 of them and proved one control mutant equivalent (``enable`` stuck at 1 in
``enable & ~seed`` of ``rlu_quorum``'s ``rank_open``), which leaves two
survivors. We looked for a scenario in which either one changes what the
interface defines, and found none, for the reasons in the table.

================================= =========================================================
Mutant                            Why no port or register shows it
================================= =========================================================
``rlu_commit``: ``skid_valid``    ``cmt_data`` is then also loaded in a cycle in which the
stuck at 1 in the load enable     output register is free and nothing is released. In that
of ``cmt_data`` (survivor 2)      case ``cmt_valid`` is low after the same edge, and the
                                  next rise of ``cmt_valid`` loads ``cmt_data`` again, so
                                  the changed data is only ever seen with ``cmt_valid``
                                  low. The interface gives an output that is not reset a
                                  value only while its valid is high.
``rlu_ingress``: lost reset of    The flop's only load is ``log_end``. At the first reset
``log_end_step`` (survivor 90)    edge the mutant sets it when a record's second beat sits
                                  in the ingress port, and the next edge, still in reset,
                                  clears ``log_end`` with priority over the step. Even a
                                  one-cycle core reset, which the interface forbids, leaves
                                  only ``log_end`` one too high while ``ENABLE`` is 0. The
                                  ack lanes read it only while enabled and outside the seed
                                  cycle, and the rise of ``ENABLE`` seeds it again.
================================= =========================================================

Survivor 2 is an interface gap in the sense that the RTL does more than the
interface asks: ``cmt_data`` holds the last beat while ``cmt_valid`` is low. To
catch it, the interface would have to state that ``cmt_data`` keeps the value of
the last beat presented until the next beat is presented (from the first beat
after a core reset), and the bench would then check that hold in every cycle.
Survivor 90 is no gap, because no port depends on ``log_end`` while the unit
is disabled, so nothing the interface could state would expose it. Its reset
is redundant.

The bench did not reach survivor 90's condition before. It stopped the record
source at the first edge that saw ``core_rst_n`` low, so the ingress port never
held a beat at the edge where the reset acts. The source now runs until that
edge (t + 3 in the interface's terms), as the interface allows, and treats
every beat taken up to then as lost. The ``resets`` run also adds eight core
resets in mid-traffic, each timed from a first beat so that the second beat of
the record after it is taken at edge t + 2, and then reads ``NEXT_SEQ`` and
``RECORD_COUNT`` as 0. Its log notes the count, for seed 7 "56 beats taken
after core_rst_n fell, 9 of them second beats at the last edge".

To check both tables' claims we compared the unit with a copy carrying each
mutant, in step in one simulation, over all twelve runs, with every output
compared in every cycle after the first reset. This harness reaches inside the
unit, so it is not part of the bench and is not kept.

============================== =================================================================
Comparison                     Result
============================== =================================================================
Survivor 2, twelve runs        only ``cmt_data`` differs, in 986 to 31,087 cycles a run, every
                               one of them with ``cmt_valid`` low
Survivor 90, twelve runs       no output and not ``log_end`` differ. In ``resets`` the mutant's
                               flop is set at 9 reset edges (0 in every run before this change)
Survivor 90, ``resets`` with   ``log_end`` differs in 197 cycles, always with ``ENABLE`` at 0,
one-cycle core resets          and no output differs
============================== =================================================================

The mutants check after this change (run ``mutbench/m``, default seed) draws
the same mutants and gives the same verdicts, so the figures do not move.

=========================== ================= =================
Figure                      ``mut_r06``       ``mutbench/m``
=========================== ================= =================
All modules caught          29 of 30 (96.7 %) 29 of 30 (96.7 %)
Control logic caught        19 of 20 (95 %),  19 of 20 (95 %),
                            1 equivalent      1 equivalent
Survivors                   2 and 90          2 and 90
``resets`` run              15,841 cycles     16,807 cycles
=========================== ================= =================

In run ``mutbench/b`` all twelve runs pass without a mutant and take 1.6 s
together (Verilator's wall time), against the limit of 40 s. Coverage reaches
100 % of lines (639 of 639) and 99.3 % of branches (300 of 302).

The lane's registered compares of B changed the draw. The first run with them
caught 26 of 30 over all modules (86.7 %, at the bar) and 19 of 20 in control
logic, with one more proved equivalent: ``~to_commit`` stuck at 1 in
``to_seq``, which holds because ``apply`` needs an enabled lane. Survivors 3
and 90 of that run are survivors 2 and 90 above. The other three, numbered
below as in that run, sat in compares that no run reached in the way that
shows them. The model run now has a test for each (see the sections on the
ack behind a merge and on the enable with acks in flight).

===================================================== =========================================================
Mutant                                                Test and how it fails
===================================================== =========================================================
``u_commit_block`` of lane 3, ``point[10]`` (bit 16   enable with acks in flight. At offset 6 of the second
of NC) stuck at 1 (survivor 2)                        sweep replica 3 drops its ack while replicas 2, 4 and 5
                                                      apply theirs
``u_commit_block`` of lane 4, ``equal`` stuck at 0    the same, with replica 4 dropping its ack
(survivor 27)
``u_merged_lead_kept`` of lane 1,                     ack behind a merge. In the first block FRONTIER(1)
``seq[9:6] == point[9:6]`` stuck at 1 (survivor 8)    stays at the merged X + 12 instead of X + 69
===================================================== =========================================================

Sign-off names survivor 2 after lane 0's ``point[10]``, because every lane's
``u_commit_block`` compares with the same ``commit_seq[47:6]``, but the
stuck input is that of lane 3's compare. It shows only while bit 16 of NC is
0, which holds for the model run's sequences after the wrap.

Both compare mutants lose the frontier's match with B's block at the edge
that loads NC, so an ack taken at that edge with B at or below NC in NC's
block moves nothing. On its own that looks exactly like an ack taken one cycle
before the enable, which the interface drops, so a single replica can't show
it. The control's ack of the same cycle, with B above NC, is applied either
way and shows that the write had acted.

The mutants check with these tests (default seed) draws the same mutants and
catches all three. The bench figures (cycles per record, latencies, drain
rate) are unchanged, and so is coverage, with 100 % of lines (658 of 658) and
99.7 % of branches (310 of 311).

=========================== ========================== ==========================
Figure                      Before the tests           With the tests
=========================== ========================== ==========================
All modules caught          26 of 30 (86.7 %)          29 of 30 (96.7 %)
Control logic caught        19 of 20 (95 %),           19 of 20 (95 %),
                            2 equivalent               2 equivalent
Survivors                   2, 3, 8, 27 and 90         3 and 90
``model`` run               34,555 cycles              46,641 cycles
All twelve runs             143,090 cycles             155,176 cycles
=========================== ========================== ==========================

Registering the cut at L in ``rlu_ack`` and building the compares of B as
kept trees changed the draw again. The first run on that design caught 26 of
30 over all modules (86.7 %, at the bar) and 19 of 20 in control logic, with
two proved equivalent. Its survivors 2 and 90 are survivors 2 and 90 above.
The other three sit in the new compares of B that are made while B waits in a
stalled port or is taken at the edge that loads NC, each in a case that no run
reached. The model run now has a test for each (see the sections on the ack
at the log end, the ack behind a merge and the enable with acks in flight).

===================================================== =========================================================
Mutant                                                Test and how it fails
===================================================== =========================================================
``u_merged_lead_kept`` of lane 5, ``~crossed`` stuck  ack behind a merge, fifth block. FRONTIER(5) stays at
at 0 in ``low_greater_picked`` (survivor 5)           the merged X + 12 instead of X + 16
``u_end_kept`` of lane 3, ``point[14]`` (bit 20 of    ack at the log end. The kept ack's bits are not cut at
L) stuck at 0 (survivor 9)                            L, and FRONTIER(3) leaves the block and reads 0 (2^48)
                                                      instead of L = 2^48 - 24
``u_commit_lead`` of lane 5, ``seq[3]`` stuck at 0    enable with acks in flight, third sweep. At offset 6
in the greater compare of bits 5 to 3 (survivor 29)   replica 5's ack leaves FRONTIER(5) at NC, as if
                                                      dropped, while replica 4 applies its own
===================================================== =========================================================

The kept lead over a merge that stays in its word had been driven only with B
one or two blocks above f, where bits 9 to 6 of B and f differ, and never with
B in f's own block above the merged frontier, where only the low six bits
differ. No test had an ack wait at its port with bits past L. The model run,
which scripts such cases, is past the wrap from number 6 on, where bit 20 of L
is 0, so the new test sits in the last block before the wrap, where every bit
of L from 6 to 47 is 1. In the earlier sweeps the control's B = X + 23 shares
bits 5 to 3 with NC = X + 20 and the other acks lie at or below NC, so bit 3
never decided B's lead over NC at the edge that loads NC.
Sign-off names survivor 9 after lane 0's ``point[14]``, for the same reason as
survivor 2 of the earlier draw, because every lane compares with the same
``log_end_next``. The stuck input is that of lane 3's compare.

The test at the log end also needed a fix in the bench's replica model. When
a scripted ack claims a frontier, the model drops the held sequences below it,
and it did so inside a ``foreach``, which Verilator 5.046 ends after the first
delete. A replica that had taken live records while its acks were scripted
then kept a sequence below its frontier and asked for a hole that it held,
and the next settling point never came. The claim now collects those
sequences first. No earlier run reached the case, and every run's cycle count
is unchanged by the fix.

The mutants check with these tests (default seed) draws the same mutants and
catches all three. The bench figures are unchanged, and so is coverage, with
100 % of lines (660 of 660) and 99.7 % of branches (314 of 315). The twelve
runs take 2.5 s together (Verilator's wall time on a loaded machine, 1.7 s in
the run before the tests), against the limit of 40 s.

=========================== ========================== ==========================
Figure                      Before the tests           With the tests
=========================== ========================== ==========================
All modules caught          26 of 30 (86.7 %)          29 of 30 (96.7 %)
Control logic caught        19 of 20 (95 %),           19 of 20 (95 %),
                            2 equivalent               2 equivalent
Survivors                   2, 5, 9, 29 and 90         2 and 90
``model`` run               46,641 cycles              52,097 cycles
All twelve runs             155,176 cycles             160,632 cycles
=========================== ========================== ==========================

The RTL mends of the log base under gap requests, the commit release at a
lowered commit point, the stop of a half-read record and the accesses held
across a core reset brought one new mutant into the draw. With the tests of
those mends in the ``gaps``, ``config``, ``errors`` and ``resets`` runs, the
draw caught 28 of 30 over all modules and 19 of 20 in control logic, with
three proved equivalent. Survivors 2 and 90 are the two in the table above.
Survivor 27 inverts bit 55 of lane 4's ``port_bits`` where an ack's bits are
cut at L, so it shows only in an ack from replica 4 whose block is L's block
and whose position 55 lies below L. No run sent such an ack, so the ``model``
run now ends with the walk below the log end, which fails on the mutant with
``FRONTIER(4) 6456, expected 6455``.

=========================== ========================== ==========================
Figure                      Before the walk            With the walk
=========================== ========================== ==========================
All modules caught          28 of 30 (93.3 %)          29 of 30 (96.7 %)
Control logic caught        19 of 20 (95 %),           19 of 20 (95 %),
                            3 equivalent               3 equivalent
Survivors                   2, 27 and 90               2 and 90
``model`` run               52,097 cycles              61,717 cycles
All twelve runs             200,904 cycles             210,524 cycles
=========================== ========================== ==========================

Coverage then reaches 100 % of lines (674 of 674) and 99.7 % of branches
(324 of 325), and the twelve runs take 1.7 s together (Verilator's wall
time), against the limit of 40 s.

The stale acks at every distance below the frontier, at the end of the
``stale`` run, catch a fault outside the draw: a high half in
``rlu_lead_match`` whose less compare takes bits 5 to 3 where bits 8 to 6
belong. With bits 10 and 9 of B and f equal, a B in a lower block than f at a
higher position in its block then reads as above f, and the lane walks from B
and moves the frontier back to it. The run stops at the first such B with
``FRONTIER(1) 31091095361983, expected 31091095361985`` (X + 447 against
X + 449, seed 4). With the first sweep taken out, the second (replica 5
holding the base) stops on FRONTIER(0) in the same way. Neither the other
eleven runs nor the rest of the ``stale`` run show the fault. D4's stale ack
(B = base + 20, f = base + 50) lies in f's own block with seed 4, where the
lane walks from f. With the sweep, the mutants check (default seed) draws the
same mutants and gives the same verdicts, coverage is 100 % of lines (674 of
674) and 99.7 % of branches (324 of 325), and the twelve runs take 215,302
cycles and 1.4 s of Verilator's wall time.

Earlier draws left other survivors, and each check written for them was seen
to fail on its mutant:

* the frontier walk on a merge that starts from the wrong bit position, on
  a lost valid flag of word 4, on a lost frontier move in replicas 0 and 4,
  on a bit stored at position 27 below B for replica 5, and on job bits
  taken from the stale ack behind a store,
* the port wait limit on a round-robin pointer that skips replica 5,
* the parked replicas' acks on a port that stops taking beats once a
  request is parked,
* ``BASE`` on a minimum tree that passes over context 7's read point,
* ``ACK_AHEAD`` on every replica on a lost ahead check in replica 2,
* the far acks of the ``errors`` run on a lane that takes every B whose low
  10 bits lie at or above the base's as near, whatever its upper bits (the
  mutant of the lane's new distance check at commit fd7b47a). With every
  frontier held at the log base and 8 records in the log, each replica sends
  on its own a selective ack 1029 above the base, which must set
  ``ACK_AHEAD`` and leave its frontier alone, and one 2043 below the base,
  which must move nothing, raise no error and release no commit. The acks go
  one replica at a time, because a second replica setting ``ACK_AHEAD`` would
  hide the first one's silence.

Checks beyond the bench
-----------------------

Sign-off does not trace scan chains, look for unknowns after reset, or
compare the flow's estimates with its own extraction, so the project has short
checks of its own. Each was seen to fail on its case in ``tests/cases/``.

==================================== =========================================== ==========================================
Check                                What it runs                                Bad case that it rejects
==================================== =========================================== ==========================================
``scripts/scan_shift.py``            Icarus on the final netlist, ``scan_en``    ``scan_shift_crossed_chains.txt``: the
                                     high, both clocks at 100 MHz                scan inputs at position 500 of chains 0
                                                                                 and 2 exchanged
``scripts/reset_xcheck.py``          Icarus, four-state, on the RTL and on the   ``reset_xcheck_cmt_valid_unreset.v``:
                                     final netlist, in each order of the resets  ``cmt_valid`` left out of the reset;
                                                                                 ``reset_xcheck_axil_held_access.v``:
                                                                                 a held access performed after a core
                                                                                 reset
``scripts/check_floorplan.tcl``      utilization of the L, SLVT share, pin       ``floorplan_moved_macro.tcl`` and
                                     sides, macros, keep-outs, chains, layers    ``floorplan_slvt_heavy.tcl``
``scripts/rc_correlation.py``        wire delay after global route against the   ``rc_doubled_upper_resistance.tcl``:
                                     sign-off SPEF at SS                         M4 to M7 resistance doubled
``scripts/wns_correlation.py``       post-global-route WNS against sign-off's    ``wns_apart_*``: figures 49.6 ps apart
                                     func WNS at SS
``formal/ack_lane_equiv/run.sh``     SymbiYosys, ``rlu_ack_lane`` against the    ``ack_lane_kept_select.v``: the merge
                                     lane of c081d0c by k-induction              that stays in the word picks the kept
                                                                                 block compare instead of the one that
                                                                                 leaves
==================================== =========================================== ==========================================

The scan shift simulation shifts a pseudo-random pattern through all eight
chains at once with the kit's cell models and our macro models. Every
functional input is 0. Chain lengths and parities come from the chain report
of the placed database, and the script first checks that the report lists
eight chains and exactly the scan flops of the netlist. The run lasts the
longest chain plus 64 cycles. Before each rising edge ``scan_out`` is strobed
and compared with the bit shifted in ``length`` cycles earlier, complemented
where the chain's parity is 1, and after the last edge every scan flop must
hold the bit that its position calls for. A mismatch, an X or Z on
``scan_out`` once its chain has filled, a chain count other than eight, or a
run that does not reach its end fails. Gate-level runs use the kit's own
clock gate model, because Icarus takes one module of a name, and the
regular-threshold model of every cell, since the kit ships no others and the
functions are equal.

The reset check starts every register and memory at X and holds every valid
and ready input low. Each reset is held for its minimum length (16 core cycles
for ``core_rst_n``, 8 cfg cycles for ``cfg_rst_n``), and the power-up is run
in each of the orders that the interface allows:

============== ===============================================================
Order          Resets
============== ===============================================================
``both``       both low from time zero, each released after its minimum
``core_first`` ``core_rst_n`` low from time zero while ``cfg_rst_n`` is high,
               then ``cfg_rst_n`` low from 32 core cycles after ``core_rst_n``
               rises
``cfg_first``  the same with the two resets exchanged
============== ===============================================================

In the two sequential orders the logic behind the second reset starts from X
and runs unknown while the first reset acts, and the gap lets the first logic
leave reset before the second reset comes. The script builds the simulation
once and runs every order, and it fails if any order fails (``--order`` runs
one of them). Once both resets are released, for 200 core cycles, then through
a read of every register in the map, which must return its reset value, a
write of ``CTRL.ENABLE`` and a read of ``STATUS``, and for 100 cycles after
them, every control output must be 0 or 1 just before each ``core_clk`` edge:
``in_tready``, ``live_valid``, ``live_last``, ``rtx_valid``, ``rtx_last``,
each ``ackN_ready``, ``cmt_valid``, ``axil_awready``, ``axil_wready``,
``axil_bvalid``, ``axil_arready``, ``axil_rvalid`` and ``irq``. Data and
sideband outputs (``live_mask``, ``rtx_replica``, the AXI4-Lite responses'
data) may stay X while their valid is low. It found ``rtx_last`` unknown at
every edge, because it sat in the gated output register of ``rlu_catchup``
without a reset. It is now reset. The check uses idle inputs only and does not
try random traffic or resets longer than the minimum.

Note that the RTL run takes an unknown ``if`` condition as false, so it misses
an unknown that only the gates carry, and the netlist run is the one that
counts for the front end. A held access that the front end's power-up state
makes up must never reach the register file in the ``core_first`` order. The
bad case ``reset_xcheck_axil_held_access.v`` is the front end that performed
such an access after a core reset, with its request written as an expression
so that the RTL run carries the unknown. It fails in ``core_first`` with
``in_tready`` and ``cmt_valid`` unknown and the register reads unknown, and
passes in the other two orders (``make check-cases``).

The lane equivalence proof (``make lane-equiv``) was written when the lane's
compares of B moved a cycle ahead. The script takes the lane of c081d0c from
git into ``build/``, and the harness (``formal/ack_lane_equiv/lane_equiv.sv``)
drives it and the current lane with the same inputs. The log end and the base
come from registers loaded with ``log_end_next`` and ``base_next`` at every
edge, as in ``rlu_ingress`` and ``rlu_quorum``. The old lane takes L's offset
from the base as ``rlu_ack`` used to compute it, and the new lane takes the cut
and the offset from an instance of ``rlu_log_end_terms``, the module that
``rlu_ack`` shares among its lanes. The first two edges are in reset, and registers without a
reset start from any value, each lane its own. Every output is asserted equal
in every cycle, except these, which are asserted only while they are read:

======================================= ===================== =========================================
Output                                  Asserted while        Reader
======================================= ===================== =========================================
``flag_word``, ``flag_full``            ``flag_set``          ``rlu_bitmap`` sets a word's flags
``job_merge``, ``job_bits``             ``job_waiting``       ``rlu_ack`` issues only a waiting job
``parked_first``, ``parked_count``      ``parked``            ``rlu_quorum`` and the grant
======================================= ===================== =========================================

Three assumptions stand for the rest of the unit. ``scan_en`` is low, as in
the functional mode, because it opens the port's clock gate. ``job_issue``
comes only to a waiting lane, and ``job_done`` only while a job is in flight,
which the harness tracks as ``rlu_bitmap`` does (dropped at a seed, with the
unit disabled, or with the lane disabled). Without the last one a
``job_done`` would apply the unreset ``job_merge``, which differs between the
two lanes from the start. The clock gate is the kit's cell model from
``sim/cells``, a latch open while the clock is low, so the proof runs with a
step for each clock phase (``multiclock on``). Internal registers of both lanes
are exposed by the script, and the harness asserts them equal, the shared
registers equal to the terms of L and the base, and the new compare registers
equal to the compares they replace while ``port_valid`` is set. With these the proof closes by k-induction at depth 6 (three cycles) in
about two minutes. On the bad case the base case finds a counterexample at
step 15: a merge stays in the word while B waits, the wrong term drops
``frontier_block``, and ``flag_set`` differs in the next lane cycle.

The RC correlation times every signal net with one driver and more than
20 um of routed wire twice at SS in the func mode: on the global-route
database with the layer RC of the technology set-up, and on the routed
database with the SPEF that the sign-off run extracted. A net's figure is the
wire delay from its driver to its slowest load. It passes when 90% of the
nets agree within 10%, and fails when fewer than 80% of the long nets can be
matched between the two databases. The WNS correlation compares the first
line of ``build/pnr/reports/grt_timing.txt`` (func mode, ``scan_en`` at 0, SS,
global-route parasitics) with ``setup_slack_func_SS_ns`` from the sign-off
report. Both must follow a whole sign-off run, whose folder every run empties.

Running
-------

The runs are listed in ``design.json`` and run by
``signoff run signoff/rlu.toml --only design,bench``. To run one by hand:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module rlu_tb \
     -Mdir build/tb/obj -Itb -Imodel model/rlu_ref.sv tb/rlu_tb.sv \
     rtl/*.v sim/models/*.v sim/cells/*.v
   build/tb/obj/Vrlu_tb +test=workload +seed=1 +period_ns=0.941176

``+trace`` adds a line for every ack and every commit.

The bench's tasks live in a class inside ``rlu_tb`` on purpose. Verilator
inlines module tasks at every call, which made one 14 MB coroutine and a
22-minute C++ build, and class methods are compiled once.
