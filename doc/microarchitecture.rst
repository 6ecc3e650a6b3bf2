Epinal-RLU microarchitecture
============================

The unit is one clock domain on ``core_clk`` with a small AXI4-Lite front end
on ``cfg_clk``. Records enter at the west edge, pass a port register and a
check stage, and are then written into the log and sent east on the live bus
in the same cycle. Acks, quorum, commit and catch-up sit east of the log and
talk to it through two read ports. This document describes the datapath,
register and reset logic, and fixes the signals between these units and the
five protocol units (``rlu_ack``, ``rlu_bitmap``, ``rlu_quorum``,
``rlu_commit`` and ``rlu_catchup``).

Resets
------

``rlu_reset_tree`` registers ``core_rst_n`` and ``cfg_rst_n`` at the port and
inverts them. On ``core_clk`` a trunk register follows, and then one leaf
register per unit, so every core leaf is high from the third core edge after
the port samples ``core_rst_n`` low until the third edge after it samples it
high. All core leaves release in the same cycle. The cfg side has a single
leaf, two cfg edges behind its port.

=========== ================ =====================================
Leaf        Unit             Depth (edges after the port sample)
=========== ================ =====================================
0           ``rlu_ingress``  3 (core)
1           ``rlu_live``     3 (core)
2           ``rlu_regs``     3 (core)
3           ``rlu_ack``      3 (core)
4           ``rlu_bitmap``   3 (core)
5           ``rlu_quorum``   3 (core)
6           ``rlu_commit``   3 (core)
7           ``rlu_catchup``  3 (core)
cfg         ``rlu_axil``     2 (cfg)
=========== ================ =====================================

The leaves are equal copies and carry a keep attribute so that synthesis
does not merge them. Placement can then put each leaf beside its unit.

The tree also gives the cfg side ``core_reset_ahead``, the OR of the core
port and trunk registers. It is high exactly when the register file leaf
will be high in one of the next two core cycles. ``rlu_axil`` samples it at
each cfg edge, which covers both core cycles of the cfg cycle that follows,
so its readies are low in every core cycle in which ``rlu_regs`` is in reset
and rise in the first cfg cycle in which it is out of reset.

Ingress and live path
---------------------

Nothing behind the ingress port register ever stalls. The only stall is
``in_tready``, which is a register computed one cycle ahead from the beat
count, the enable and the log occupancy, so no skid buffer is needed. The
beat count alone frames records. ``in_tlast`` is only compared with it.

===== ======================== ================================================
Stage Register                 Work
===== ======================== ================================================
1     port (``rlu_ingress``)   capture beat, bank and header busy masks
2     check (``rlu_ingress``)  framing and sequence check, drop decision,
                               ``next`` and the log end
3     log write (``rlu_log``,  macro write, live stage register beside the
      ``rlu_live``)            log, live mask latched on the first beat
4     east output              ``live_*`` output registers
      (``rlu_live``)
===== ======================== ================================================

A beat accepted in cycle t is on ``live_*`` in cycle t + 4.

The occupancy is ``next[9:0] - base[9:0]``, exact because ``next`` is never
more than 512 above the base. A first beat in the port register is not yet in
``next`` and counts as one more record, and so does a first beat accepted in
the current cycle. ``in_tready`` for the next cycle is then high for a first
beat when the unit is enabled and the occupancy with those records is below
512. For example, with ``next - base`` = 511 and a first beat in the port
register, ``in_tready`` falls. ``STATUS.LOG_FULL`` is the same condition,
registered in the same cycle.

The ready register sits beside its pin on the west edge, while the occupancy
compare sits far inside, where the base arrives from the quorum. So the next
ready is formed twice from registers, once for a beat taken in this cycle and
once for none, and ``in_tvalid`` only picks between the two beside the
register. Run R13 had one multiplexer inside and missed setup there by 43.8 ps
at global route. ``make ingress-equiv`` proves the change equal to the
ingress before it.

When ENABLE rises, ``next`` and the log end are loaded from ``START_SEQ`` and
the beat count restarts at a first beat. A second beat still in flight from
before (at most one, since no first beat is accepted while ENABLE is 0) is
logged and sent so that the live bus never shows half a record, but it does
not advance the new log end.

Log
---

===================== ======== ==================
Memory                Bank     Word address
===================== ======== ==================
record s, beat b      s[1:0]   {s[8:2], b}
header of record s    s[0]     s[8:1]
===================== ======== ==================

The wrapper instances carry the macro names (``u_log/u_log_bank0`` to
``u_log/u_log_bank3``, ``u_log/u_hdr_bank0``, ``u_log/u_hdr_bank1`` and
``u_ack_bitmap`` in the top), and the macro inside every wrapper is
``u_macro``. Flow scripts find the macros by master name.

Each macro input comes from a register through one 2:1 multiplexer. The
stage 2 registers hold a one-hot write enable per bank, so a bank written in
a cycle ignores any read request in that cycle. Every read output is
registered in ``rlu_log`` in the cycle after the macro edge, before any
further logic, because the macro data arrives 218 ps after the clock.

Register front end
------------------

``rlu_axil`` holds AW, W and AR as they arrive. A write whose AW or W is held
goes ahead of a read. With both AW and W held, or with AR held and no part of
a write, and no response waiting, it starts the access for exactly one cfg
cycle and raises ``request`` with it. ``rlu_regs`` performs the access at the
first core edge after the cfg edge, unless its leaf is high there, and raises
``done`` for the rest of the cfg cycle.

Each held part also carries a live flag, which is set when the part is taken
and cleared at every cfg edge that sees ``core_reset_ahead``. An access whose
parts are not all live was held, whole or in part, while the core was in
reset. It runs through its cfg cycle without ``request``, so it is answered
SLVERR with read data 0 and nothing is performed. The same keeps a held access
that the front end's flops make up at power-up from being performed after a
core reset that comes first.

============ ========================================================
Edge         Event
============ ========================================================
cfg edge c   ``request`` rises with the held address and data
core c + 1   access performed, ``done``, error flag and read data
             registered (nothing happens if the core is in reset)
cfg c + 2    ``request`` falls, B or R response with OKAY when
             ``done`` is high, else SLVERR with read data 0
core c + 3   ``done`` falls
============ ========================================================

Every path of the handshake is launched on one clock and captured on the
other one core cycle later, which the constraints time as synchronous.
``irq`` is the AND-OR of ``ERR_STATUS`` and ``IRQ_ENABLE`` on the core side
and is registered on ``cfg_clk`` next to its pin. Address bits [1:0] are
ignored.

Clock gates sit on each byte of ``START_SEQ``, on the 80-bit time snapshot,
on the three counters and on the read data register. Their enables include
the reset leaf, because their reset is synchronous.

Protocol units
--------------

Ack lanes
~~~~~~~~~

Each replica has a lane (``rlu_ack_lane``) with its own ack port register and
frontier, so six acks are applied in the same cycle. The port register is
clock gated and holds the kind, bits [111:0] of the beat, and a valid flag. The
lane applies the ack in the cycle after the port takes it.

``ackN_ready`` is a function of flops only, because the ack ports have no
budget for a path from ``ackN_data`` to ``ackN_ready``. The port takes a beat
when it is empty or when the lane takes the beat it holds, with two
exceptions. It never takes a beat right behind a gap request, because whether
that request parks is known only after the lane has taken it. And while a gap
request is parked, ready rises only in the cycle after the beat waiting at
the port has been seen not to be a gap request. The replica's acks then flow
at one every two cycles, and a second gap request waits with ready low until
the first is granted.

The lane works on offsets from the base. Whether B lies within 1024 above the
base is decided without a 48-bit subtraction, which was the placed critical
path (run R03): the low 10 bits are subtracted, the upper 38 bits are compared
with the base's and with the base's plus one, chosen by the borrow, and the
sign of the distance comes from a comparator. The ack's bits are cut at L when L
lies in B's block. Two first-zero searches over these bits run in parallel,
one from B and one from f, and the 11-bit difference of B and f picks one.
This gives h, the frontier that the ack alone reaches. The stored bits then
decide what happens, as in the table below (w is f's word).

=============================================== ==================================================
Case                                            Action in the lane cycle
=============================================== ==================================================
w invalid, or h has left f's block              f moves to h, w is cleared if valid, and held
                                                bits above h become a store job, with h's word
                                                marked valid (and full if every bit above h is
                                                held)
w valid and full, and the ack holds f           f moves to the start of the next block and w is
                                                cleared
w valid, and the ack holds f or bits above h    merge job with the ack's bits of f's block
anything else                                   nothing
=============================================== ==================================================

A job carries every held bit of B's block, also those below B, because bits
below the frontier are never read.

The lane's longest paths run through the cut at L, both first-zero searches
and the frontier's select into f and the word flags, about 40 cells in all
(run R07). Whatever these paths need from L and from the compares of B is
therefore computed at the edge that loads B or moves f or L, from the next
values of these, so the lane cycle starts at a flop.

Two terms depend on L and the base alone, so ``rlu_ack`` registers them once
(``rlu_log_end_terms``) and all six lanes share them. With them no lane logic
reads L. In R10 L launched the worst paths of the block, through the decode
of L[5:0] into the cut (at global route, -69.7 ps into the lanes' frontiers
and -60 ps into the bitmap's flags).

====================== ================================================ ====================================
Register               Holds                                            Computed from
====================== ================================================ ====================================
``below_end``          one bit for every position of a block below      ``log_end_next[5:0]``
                       L[5:0], the cut applied when ``end_block`` is
                       set
``log_end_offset``     L - base in 10 bits, for ``ahead`` and the gap   ``log_end_next[9:0]`` and
                       request's check and clip                         ``base_next[9:0]``
====================== ================================================ ====================================

``base_next`` is the value that ``rlu_quorum``'s base register takes at every
edge. Its low 10 bits are a 10-bit add of two registers, which leaves room for
the subtraction. The gap request's room L - B is found as ``log_end_offset``
minus B's offset, which is the same in 10 bits.

Three compares of B are registered per lane.

========================== =============================================== ==========================================
Register                   Holds                                           Computed from
========================== =============================================== ==========================================
``end_block``              L and B lie in the same block                   ``log_end_next`` against the ack's block,
                                                                           or against B's when B stays
``frontier_block_terms``   one term for each source of f's next value,     the source's block against the ack's, or
                           whose OR says f and B lie in the same block     f's next block against B's when B stays
``lead_above_terms``       as above, for B lying 1 to 1023 above f in      the same sources' low 11 bits
                           11 bits
========================== =============================================== ==========================================

The next f is one of a few values: NC when the lane is enabled, the start of
f's next block (a merge that leaves the word, or a jump), f's block with the
merge position, h in B's block or at the start of the next one, or f itself.
The lane names these sources (``to_commit``, ``to_up``, ``to_merged``,
``to_seq``, ``to_seq_up`` and ``to_self``), and the same one-hot selects drive
f's multiplexer. Each source is compared with the ack's sequence in parallel,
and each term register takes its compare ANDed with the source's select and
``accept``. The OR of the terms is made after the edge, at the start of the
lane cycle, where ``frontier_block`` and ``lead_above`` are needed only after
the walks. For example, when an ack moves f to h in B's block and the port
takes the next beat at the same edge, the ``to_seq`` terms compare B's block
with the new beat's, and the new beat's low bits with h, whose position comes
from the walk.

B stays in the port only while the port is stalled for a job, and then only a
merge can move f. The kept terms then hold f's next block against B for a
merge that leaves the word, the lead of B over the merge position for one that
stays, and the old results otherwise. A seed, a reset, and NC loaded while no
beat is taken all leave the port empty, so these cases have no compare of
their own. The registers are therefore exact whenever ``port_valid`` is set,
which is all the lane reads them for. ``flag_word`` and ``flag_full`` can then
differ from what a direct compare gives while ``flag_set`` is low, and the
bitmap ignores them there.

The ack's bits pass one compare and one gate on the way to these registers,
and ``ackN_valid`` passes only ``accept`` and that gate. Every register has a
compare for the beat taken at the edge and one for B kept in the port, and
``accept`` picks between them last: by a multiplexer for ``end_block``, and in
the AND with a source's select for the terms. The compares are
``rlu_block_match`` (42-bit equality, from 3-bit compares and ANDs of at most
three) and ``rlu_lead_match`` (11-bit lead from 3-bit magnitude compares, with
the low six bits joining last so that the late positions of the walk and of
the merge pass only a 6-bit compare and one gate). ``rlu_ingress`` gives the log
end's next value as ``log_end_next`` (``START_SEQ`` at a seed, L + 1 after a
kept record, else L) through ``rlu_ack`` to the lanes.

Synthesis sees no input delay at the ack ports, so it orders a wide compare
by the arrival of its other side and can put the ack's bits, or ``accept``, at
the far end of a chain. In R10 ``ack0_valid`` reached ``end_block`` through a
10-stage NAND3/NOR3 ladder, 15 to 17 cells and -62 ps at global route. Every
level of the compares, both compares of each register and the sources'
selects (``to_commit`` to ``to_self``) therefore carry the ``keep``
attribute, which fixes the depth. ORFS synthesis at SS, timed with ideal
clocks and no wires, gives:

============================================ ================ ================
Path (worst)                                 Before           After
============================================ ================ ================
L to a lane's ``frontier``                   27 cells, 753 ps no path
L to the bitmap's flags                      21 cells, 734 ps no path
any register to a lane's ``frontier``        27 cells, 753 ps 29 cells, 667 ps
any register to the bitmap's flags           21 cells, 734 ps 24 cells, 652 ps
``ackN_valid`` to a compare register         15 cells, 820 ps 3 cells, 594 ps
an ack port to ``end_block``                 15 cells, 820 ps 9 cells, 696 ps
an ack port to ``frontier_block_terms``      12 cells, 846 ps 10 cells, 798 ps
an ack port to ``lead_above_terms``          11 cells, 896 ps 12 cells, 876 ps
============================================ ================ ================

Arrival times count from the clock edge, with the ack ports' 470 ps of input
delay, and cells include the buffer after the port. The paths from
``ackN_data`` into ``lead_above_terms`` still take about 400 ps, and those into
``frontier_block_terms`` about 330 ps, against the 300 ps that a port path gets
at SS after placement. They are the next ones to split into registered
partial compares.

B's distance from the base (``near``, ``behind`` and the compare of B's offset
with ``log_end_offset`` in ``ahead``) is still found in the lane cycle. It only
gates ``apply`` at the end of the cone, well after the walks have started.
``near`` and ``behind`` need the whole base, whose next value comes from a
48-bit add in ``rlu_quorum``, and a compare of the offsets from the ack port
would put a 10-bit subtraction behind the port, so neither would fit.

Bitmap pipeline
~~~~~~~~~~~~~~~

Jobs of the six lanes are issued one per cycle, round-robin from the replica
after the last one served. Cycles are counted from the lane cycle.

===== ========= ===================================================================
Cycle Stage     Work
===== ========= ===================================================================
1     Issue     the issue registers in ``rlu_bitmap`` take the job and, for a merge,
                drive the read of word {r, f[8:6]}
2     Read      the register file samples the read
3     Data      the read data is registered
4     Merge     first zero at or above f in (read data OR job bits) gives the new
                frontier and flags, and the whole word is written back
===== ========= ===================================================================

A store writes its bits into an invalid word, and a merge writes back the
merged word, so every write uses an all-ones mask. A merge that leaves the word
writes it as well, which is harmless because the word is invalid from then on.
The lane takes no further ack while its job is in flight, that is through the
merge stage, four cycles after the lane cycle if the job is issued at once. A
replica therefore has one job at a time, and its next read comes at least
three edges after its last write. A merge moves its frontier four cycles later
than the lane would, so its commit leaves 12 cycles after the ack without
contention, against 8 for every other ack, a store included. Each job waiting
ahead of it at the arbiter adds a cycle.

Disabling a replica clears its job, its word flags and any of its jobs in the
issue, read and data stages. ``lane_enabled`` follows ``REPLICA_EN`` one cycle
later, and the edge at which a bit of it rises loads that frontier from NC.
The quorum, the base and the catch-up contexts use ``lane_enabled``, so a
replica counts only once its frontier is valid.

Commit point and log base
~~~~~~~~~~~~~~~~~~~~~~~~~

The first quorum stage compares the frontier offsets of every pair of lanes.
The second counts, for each enabled lane, the enabled lanes ranked above it,
and takes the lane of rank Q - 1. Its frontier's low 11 bits are the commit
point, with ``commit_open`` when the quorum is valid and the unit enabled. The
commit engine compares 11-bit differences, which is exact because every
frontier, read point and NC lies within 512 of the others.

The log base is the lowest offset among these points:

============================== =====================================
Point                          Counted while
============================== =====================================
frontier of each lane          the lane is enabled
first sequence of a parked     the request is parked
request
first sequence of the grant    the grant register is valid
in flight to catch-up
read point of each context     the context is busy and no stop or
                               disable has ended it
NC                             always
============================== =====================================

A minimum tree over the 10-bit offsets takes three cycles, and the base moves
in a fixed window of four cycles, at the end of the fourth. The tree samples
its points at the end of the first cycle of the window, and the base stands
still during the window, so every offset in the tree is taken from the same
base. Every valid gap request parks in its lane, also when a context is free,
and is granted from there.

Lanes park requests only in the first cycle of a window, which ``gap_window``
tells them one cycle ahead, so a gap request at the port waits in the other
three. A request parked in that cycle shows as parked only after the tree has
sampled. In the next cycle ``gap_parking`` flags its lane, and the parked
lanes' offsets, read from their parked registers, are compared in pairs as in
the tree's first stage and registered in ``fresh_pair``. The three pairs join
the four groups of the tree's last stage, so the base moves every fourth cycle
whatever gap requests come, and the update itself stays one add. The base
lags its points by four to seven cycles, which only makes ingress stall a
little early.

Commit engine
~~~~~~~~~~~~~

Headers are read ahead of NC into eight slots indexed by s[2:0]. Each cycle the
engine reads the header of the next sequence to read if it lies below the
commit point, within eight of NC, and in a header bank that is not written in
that cycle. If that bank is being written, it reads the following sequence,
which lies in the other bank, and returns to the skipped one in the next cycle.
The next commit leaves from its slot, or straight from ``header_read_data`` as
it arrives, into the ``cmt_*`` output register, with a skid register beside it
so that ``cmt_ready`` reaches no further than these two registers. The stamp
is taken from ``ptp_time_sample`` when the output register loads.

A commit is released only while it lies below the commit point as it stands
in that cycle and ``commit_open`` is set, because a header read under a higher
point can wait in its slot after a change of ``QUORUM`` or ``REPLICA_EN`` has
lowered the point. A rise of the commit point shows on ``cmt_valid`` four
cycles later, and a fall stops releases from the next cycle. A commit released
while a beat waits on ``cmt_*`` goes into the skid register, and nothing more
is released until it has moved to the output register. Neither the stop nor
the seed clears the skid register, so that commit still leaves after
``ENABLE`` is cleared or set again.

Catch-up
~~~~~~~~

A context holds its replica, read point and records left in clock-gated
registers. ``rlu_ack`` grants a parked request only while a context is free
(``context_free``), or two are free (``context_spare``) if its grant of the
last cycle is still being loaded. The scheduler keeps to one context until the
second beat of its record has been read. Otherwise it starts the next record
of a context whose bank is free in the next cycle, round-robin from the context
after the last one started.

Reads are issued against six credits, the five entries of the retransmit queue
and the ``rtx_*`` output register, counted from the read to the transfer on
``rtx_*``. A record is started only while two credits are free, so its second
beat waits only for its bank, never for ``rtx_ready``, and is read within a
few cycles, before a new run can write its slot. Five credits cover the five
cycles from a read to the return of its credit, and the sixth keeps that rate
although a record needs two credits to start, so the bus can carry a beat
every cycle. The queue and the output register hold three records.

A context ends after its last record. A context of a stopped unit or a
disabled replica ends at once, or after its record in progress if one is half
read. A stop or a disable seen in any cycle while the record is half read is
kept in ``lock_stop``, so the context still ends after that record if
``ENABLE`` or the replica is set again before its second beat is read. From
the cycle after, the context no longer counts in the log base
(``context_base``), while its second beat is still read from its own slot.

The five queue entries are clock gated, and the entry at the tail is written
on every arriving beat. On a bypass (empty queue, free output register) the
beat goes straight to the output register and the entry it was written into
stays invalid. This keeps ``rtx_ready`` out of the gate enables: each gate
drives 260 flops and is clocked about 240 ps ahead of them, and the 470 ps
input budget of ``rtx_ready`` left the first clock tree 174 ps short at the
gates (run R05). The output register itself holds through a multiplexer for
the same reason, since its load follows ``rtx_ready`` in the same cycle.

Signals between the protocol units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ======================== ===============================================
Signal                 From, to                 Meaning
====================== ======================== ===============================================
``lane_enabled``       ack to bitmap, quorum,   ``REPLICA_EN`` as applied by the lanes
                       catch-up
``frontier_word``      ack to bitmap            f[8:6] of each lane
``word_valid``,        bitmap to ack            flags of each lane's frontier word
``word_full``
``flag_clear``,        ack to bitmap            lane updates of the word flags
``flag_set``,
``flag_word``,
``flag_full``
``issue_*``            ack to bitmap            job granted in this cycle
``job_done``,          bitmap to ack            job finished, and for a merge the new frontier
``merge_leave``,                                position or a move to the next block
``merge_position``
``gap_window``         quorum to ack            a request may park in this cycle
``gap_parking``        ack to quorum            one bit per lane, a request parked at the last
                                                edge
``parked_first``       ack to quorum            F[9:0] of each parked request
``grant_*``            ack to catch-up, quorum  parked request granted, count clipped at
                                                acceptance
``context_free``,      catch-up to ack          at least one, at least two contexts free
``context_spare``
``context_point``      catch-up to quorum       read point[9:0] of each context
``context_base``       catch-up to quorum       contexts whose read point counts in the base
``commit_point``,      quorum to commit         commit point[10:0] and whether commits may go
``commit_open``
``commit_seq``         commit to ack, quorum    NC
====================== ======================== ===============================================

Unit boundaries
---------------

Every protocol unit runs on ``core_clk`` with its own active-high reset leaf
(``reset``). The configuration outputs of ``rlu_regs`` are register outputs.
``seed`` is high for one cycle, the first cycle in which ``enable`` is 1, and
every unit loads its pointers from ``start_seq`` at the edge that ends that
cycle. ``start_seq`` may change while the unit runs, so it must be used only
with ``seed``. ``replica_en`` and ``quorum`` change at the core edge that
performs the register write.

Every status output into ``rlu_regs`` must come straight from a register,
because the register read multiplexer follows it in the same core cycle.
Event and count inputs are one-cycle pulses, at most one of each per cycle.

Configuration from ``rlu_regs``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========================================================
Signal         Width Meaning
============== ===== ========================================================
``enable``     1     ``CTRL.ENABLE``
``seed``       1     pulse in the first cycle of ``enable``
``start_seq``  48    ``START_SEQ``, valid with ``seed``
``replica_en`` 6     ``REPLICA_EN``
``quorum``     3     ``QUORUM``
============== ===== ========================================================

From ``rlu_ingress``
~~~~~~~~~~~~~~~~~~~~

================ ===== ======================================================
Signal           Width Meaning
================ ===== ======================================================
``log_end_next`` 48    the value that L takes at the next edge. L is one past
                       the newest record whose second beat is in the log. It
                       advances at the edge that writes that beat, so in the
                       cycle after L becomes s + 1 both beats and the header
                       of s can be read. Loaded from ``start_seq`` at the
                       seed edge. L itself stays in ``rlu_ingress``.
================ ===== ======================================================

``rlu_ingress`` takes ``base[9:0]`` for its full check. The base must be a
register output, loaded from ``start_seq`` at the seed edge, and never
above ``next``. A base that lags by a few cycles only stalls ingress a little
early.

``rlu_ack``
~~~~~~~~~~~

``rlu_ack`` takes ``enable``, ``seed``, ``start_seq``, ``replica_en`` and
``commit_seq`` from ``rlu_commit``, which a replica's frontier takes when it is
enabled.

===================== ===== ==== ==============================================
Signal                Width Dir  Meaning
===================== ===== ==== ==============================================
``scan_en``           1     in   test enable of its clock gates
``log_end_next``      48    in   L's next value from ``rlu_ingress``
``base``              48    in   from ``rlu_quorum``
``base_next``         48    in   the base's next value from ``rlu_quorum``
``ackN_valid``        1     in   port, N = 0 to 5
``ackN_data``         128   in   port
``ackN_ready``        1     out  port, low in reset and while ``enable`` is 0
``frontier``          288   out  f(r) in bits [48r+47:48r], 48-bit value
``gap_parked``        6     out  one bit per replica
``event_ack_ahead``   1     out  pulse, any replica
``event_gap_invalid`` 1     out  pulse, any replica
``event_ack_kind``    1     out  pulse, any replica
===================== ===== ==== ==============================================

``rlu_bitmap`` and the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rlu_bitmap`` takes ``enable``, ``seed`` and ``lane_enabled`` and drives the
register file ``u_ack_bitmap`` in the top through these ports.

======================== ===== ==== =============================================
Signal                   Width Dir  Meaning
======================== ===== ==== =============================================
``bitmap_write_enable``  1     out  write at the edge that ends the cycle
``bitmap_write_addr``    6     out  word {r, s[8:6]}
``bitmap_write_data``    64    out  bit s[5:0]
``bitmap_write_mask``    64    out  1 writes the bit, 0 keeps it
``bitmap_read_enable``   1     out  read at the edge that ends the cycle
``bitmap_read_addr``     6     out  word
``bitmap_read_data``     64    in   valid in the cycle after the read edge
                                    and held until the next read
======================== ===== ==== =============================================

All of these must come from registers through at most a multiplexer. A read
of a word written at the same edge returns the old word. The bitmap pipeline
never reads a word at the edge that writes it, so nothing is forwarded.
``bitmap_read_data`` arrives 218 ps after the edge and must be registered
before any heavy logic.

``rlu_quorum``
~~~~~~~~~~~~~~

``rlu_quorum`` takes ``enable``, ``seed``, ``start_seq``, ``lane_enabled``
and ``quorum``.

========================== ===== ==== ===========================================
Signal                     Width Dir  Meaning
========================== ===== ==== ===========================================
``base``                   48    out  log base, register, never moves back
``base_next``              48    out  the value that ``base`` takes at the next
                                      edge, for ``rlu_ack``
``quorum_invalid``         1     out  level, ``STATUS.QUORUM_INVALID``
``event_quorum_invalid``   1     out  pulse when the condition starts while
                                      enabled
========================== ===== ==== ===========================================

``rlu_commit``
~~~~~~~~~~~~~~

``rlu_commit`` takes ``enable``, ``seed`` and ``start_seq``.

====================== ===== ==== ===============================================
Signal                 Width Dir  Meaning
====================== ===== ==== ===============================================
``ptp_time``           80    in   port
``ptp_time_sample``    80    out  port register of ``ptp_time``, also read by
                                  ``rlu_regs`` for the snapshot
``header_read_valid``  1     out  header read request
``header_read_bank``   1     out  s[0]
``header_read_addr``   8     out  s[8:1]
``header_bank_busy``   2     in   header banks written in the next cycle
``header_read_data``   64    in   header, two cycles after the request
``cmt_valid``          1     out  port
``cmt_data``           128   out  port
``cmt_ready``          1     in   port
``commit_seq``         48    out  NC, next commit to emit
``count_commit``       1     out  pulse per released commit
====================== ===== ==== ===============================================

``rlu_catchup``
~~~~~~~~~~~~~~~

``rlu_catchup`` takes ``enable``, ``lane_enabled`` and the top parameter
``CATCHUP_CONTEXTS``.

====================== ===== ==== ===============================================
Signal                 Width Dir  Meaning
====================== ===== ==== ===============================================
``scan_en``            1     in   test enable of its clock gates
``catchup_read_valid`` 1     out  log read request
``catchup_read_bank``  2     out  s[1:0]
``catchup_read_addr``  8     out  {s[8:2], beat}
``catchup_bank_busy``  4     in   log banks written in the next cycle
``catchup_read_data``  256   in   beat, two cycles after the request
``rtx_valid``          1     out  port
``rtx_last``           1     out  port
``rtx_replica``        3     out  port
``rtx_data``           256   out  port
``rtx_ready``          1     in   port
``context_busy``       16    out  one bit per context, 0 above
                                  ``CATCHUP_CONTEXTS``
``count_rtx``          1     out  pulse per replayed record
====================== ===== ==== ===============================================

Read port timing
~~~~~~~~~~~~~~~~

Both read ports of ``rlu_log`` work the same way. Take a catch-up read of
record s, beat b:

========= ======================================================================
Cycle     Event
========= ======================================================================
n - 1     ``catchup_bank_busy[s[1:0]]`` is 0, so no live write uses that bank
          in cycle n. The scheduler decides and registers its request.
n         ``catchup_read_valid`` = 1, ``catchup_read_bank`` = s[1:0],
          ``catchup_read_addr`` = {s[8:2], b}, straight from registers. The
          macro samples them at the end of the cycle.
n + 1     the macro output is selected by the bank of cycle n and registered
n + 2     ``catchup_read_data`` holds the beat, for this cycle only
========= ======================================================================

A request to a bank whose busy bit was 1 in the cycle before loses the bank
to the live write, and its data in cycle n + 2 is undefined. The busy masks
come straight from the ingress port register. They are conservative: a first
beat marks its bank before its sequence is checked. A record normally keeps
its log bank busy for two consecutive cycles, and its header bank for one,
but a source that pauses between beats splits the two log cycles. The
header port follows the same table with ``header_bank_busy``,
``header_read_bank`` = s[0], ``header_read_addr`` = s[8:1] and
``header_read_data`` in cycle n + 2.

Status into ``rlu_regs``
~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ================= ==============================
Signal                    Width Source            Register
========================= ===== ================= ==============================
``next_seq``              48    ``rlu_ingress``   ``NEXT_SEQ``
``log_full``              1     ``rlu_ingress``   ``STATUS.LOG_FULL``
``base``                  48    ``rlu_quorum``    ``BASE``
``commit_seq``            48    ``rlu_commit``    ``COMMIT_SEQ``
``frontier``              288   ``rlu_ack``       ``FRONTIER(r)``
``context_busy``          16    ``rlu_catchup``   ``CONTEXT_BUSY``
``gap_parked``            6     ``rlu_ack``       ``GAP_PARKED``
``quorum_invalid``        1     ``rlu_quorum``    ``STATUS.QUORUM_INVALID``
``ptp_time_sample``       80    ``rlu_commit``    ``PTP_SNAP_*``
``event_framing``         1     ``rlu_ingress``   ``ERR_STATUS.FRAMING``
``event_seq_gap``         1     ``rlu_ingress``   ``ERR_STATUS.SEQ_GAP``
``event_ack_ahead``       1     ``rlu_ack``       ``ERR_STATUS.ACK_AHEAD``
``event_gap_invalid``     1     ``rlu_ack``       ``ERR_STATUS.GAP_INVALID``
``event_ack_kind``        1     ``rlu_ack``       ``ERR_STATUS.ACK_KIND``
``event_quorum_invalid``  1     ``rlu_quorum``    ``ERR_STATUS.QUORUM_INVALID``
``count_record``          1     ``rlu_ingress``   ``RECORD_COUNT``
``count_commit``          1     ``rlu_commit``    ``COMMIT_COUNT``
``count_rtx``             1     ``rlu_catchup``   ``RTX_COUNT``
========================= ===== ================= ==============================

The top connects the ack, retransmit, commit and time ports straight to the
protocol units. Signals between the protocol units themselves (commit point,
frontier offsets, parked gap requests, bitmap jobs) are theirs to define.
