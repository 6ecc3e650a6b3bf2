Epinal-RLU interface
====================

The replication and commit unit (RLU) takes sequenced records from the
sequencer core, logs them, multicasts them live to six matching-engine
replicas, takes their acknowledgements, replays what they missed and releases
each record's commit once a programmable quorum of replicas holds it. This
document gives what is seen at the ports and registers, in enough detail to
verify the block from. The architecture, floorplan and budgets are in the
Epinal-RLU specification.

Conventions
-----------

A cycle is one period of ``core_clk`` unless a ``cfg_clk`` cycle is named.
"Cycle t" is the clock period that ends with rising edge t. A transfer on a
valid/ready port happens in a cycle whose ending edge sees both high. Sequence
numbers are 48 bits and every comparison between them is made modulo 2^48, as
an offset from the log base (below). Reserved register bits read as 0 and
ignore writes.

Clocks and resets
-----------------

============ =========== ==================================================
Port         Period      Notes
============ =========== ==================================================
core_clk     941.176 ps  everything except the register front end
cfg_clk      1882.353 ps core_clk divided by two outside the block, rising
                         edges aligned; the AXI4-Lite port and ``irq``
core_rst_n   --          active low, synchronous to core_clk
cfg_rst_n    --          active low, synchronous to cfg_clk
============ =========== ==================================================

Both resets are registered at the port and then distributed through a
pipelined tree, so the logic enters and leaves reset a few cycles after the
port. ``core_rst_n`` passes a port register, a trunk register and one of eight
leaf registers. If it is low at edge t, the core logic takes its reset values
at edge t + 3, and the core-side outputs show them from cycle t + 4. If it is
high again at edge u, the core logic runs from edge u + 3. ``cfg_rst_n``
passes a port register and one leaf register, so the same holds on cfg_clk
with cfg edges t + 2 and u + 2, and with the outputs at their reset values from
cfg cycle t + 3. Each reset can be asserted alone. Only control state is
reset. Log, header and bitmap contents are never initialised and are never
read before they are written.

Every functional output comes from a register at the port, or from logic
behind one. The table gives that register and the leaf of the tree that resets
it.

============================================ ========================== =============
Output                                       Driven by                  Reset
============================================ ========================== =============
``in_tready``                                ingress register           ingress leaf
``live_valid``, ``live_last``, ``live_mask`` live output register       live leaf
``live_data``                                live output register       not reset
``ackN_ready``                               lane port logic behind the ack leaf
                                             lane's ``open`` register
``rtx_valid``, ``rtx_last``                  retransmit output register catch-up leaf
``rtx_replica``, ``rtx_data``                retransmit output register not reset
``cmt_valid``                                commit output register     commit leaf
``cmt_data``                                 commit output register     not reset
``axil_*``, ``irq``                          front-end registers on     cfg leaf
                                             cfg_clk
============================================ ========================== =============

Until the reset of the logic behind it has been asserted and has acted, an
output shows whatever its register powered up to, and no rule of this document
applies to it. A valid such as ``axil_bvalid`` may then be high, and may fall
or have its data change before its ready. From cycle t + 4 (cfg cycle t + 3)
the output holds its reset value, and every rule of this document holds from
the edge at which its logic runs again. After the cfg reset alone the
AXI4-Lite handshakes already follow these rules, but register contents, and so
read data and ``irq``, stay unknown until a core reset has acted. The outputs
that are not reset carry a value only while their valid is high.

``core_rst_n`` must be held low for at least 16 core cycles, and
``cfg_rst_n`` for at least 8 cfg cycles. Both lengths cover the port register,
the reset tree, the register handshake between the two clocks and the
longest pipeline that must drain.

While the core logic is in reset:

* from cycle t + 4 every core-side port is idle: ``in_tready``, every
  ``ackN_ready``, ``live_valid``, ``rtx_valid`` and ``cmt_valid`` are low. In
  cycle t + 3 the readies may still be high, and a beat or ack taken at edge
  t + 3 is lost with everything else inside the unit;
* the AXI4-Lite port holds ``axil_awready``, ``axil_wready`` and
  ``axil_arready`` low, because every register lives in the core domain;
* an access that the front end holds, whole or in part, is answered with
  SLVERR (read data 0) and is never performed. That includes a write whose AW
  is taken before the reset and whose W comes after the core runs again.

While only the cfg logic is in reset, ``axil_*`` outputs and ``irq`` are low
and the core keeps running on its register values. An access that the core
has already performed keeps its effect; only its response is lost.

Each port's ready is released from the reset leaf of the logic behind it, so
after the reset no port accepts a transfer before that logic runs again (edge
u + 3). After a core
reset every register holds its reset value and ``CTRL.ENABLE`` is 0, so the
unit accepts no record and no ack until software writes ``START_SEQ`` and sets
``ENABLE``.

Ports
-----

================== ===== ====== ======== =========================================
Port               Dir   Width  Clock    Meaning
================== ===== ====== ======== =========================================
in_tdata           in    256    core_clk record beat
in_tvalid          in    1      core_clk beat valid
in_tlast           in    1      core_clk high on the second beat of a record
in_tready          out   1      core_clk beat accepted when high with valid
live_valid         out   1      core_clk live beat (no backpressure)
live_last          out   1      core_clk second beat as the unit counts beats,
                                         whatever ``in_tlast`` was
live_mask          out   6      core_clk replicas the record is sent to
live_data          out   256    core_clk record beat
rtx_valid          out   1      core_clk retransmit beat valid
rtx_ready          in    1      core_clk retransmit beat accepted
rtx_last           out   1      core_clk second beat of the record
rtx_replica        out   3      core_clk replica the record is replayed to
rtx_data           out   256    core_clk record beat
ackN_valid         in    1      core_clk ack beat from replica N (N = 0 to 5)
ackN_ready         out   1      core_clk
ackN_data          in    128    core_clk ack beat
ptp_time           in    80     core_clk IEEE 1588 time: seconds [79:32],
                                         nanoseconds [31:0]
cmt_valid          out   1      core_clk commit beat valid
cmt_ready          in    1      core_clk
cmt_data           out   128    core_clk commit beat
axil_*             --    --     cfg_clk  AXI4-Lite slave, 12-bit address,
                                         32-bit data, no AxPROT
irq                out   1      cfg_clk  error interrupt, level, active high
scan_en            in    1      both     scan shift enable, 0 in functional use
scan_in            in    8      both     scan chain inputs
scan_out           out   8      both     scan chain outputs
================== ===== ====== ======== =========================================

The AXI4-Lite port has ``axil_awaddr[11:0]``, ``axil_awvalid``,
``axil_awready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_araddr[11:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid`` and
``axil_rready``.

Every valid/ready output keeps its valid and data stable until the transfer,
as AXI4-Stream requires. The bench can rely on that.

Formats
-------

Record
~~~~~~

A record is 64 bytes in two beats, ``in_tlast`` high on the second. Bits
[63:0] of the first beat are the release header, and header bits [47:0] are
the record's sequence number s.

Ack beat
~~~~~~~~

============ =========== ===================================================
Bits         Kind 00     Kind 01
============ =========== ===================================================
[127:126]    00          01
[111:48]     bitmap M    --
[57:48]      --          count N (1 to 512)
[47:0]       base B      first sequence F
============ =========== ===================================================

Kind 00 is a selective ack. It says that the replica holds every sequence
below B, and every sequence {B[47:6], i} for which M[i] is 1. Kind 01 is a gap
request for the records F to F + N - 1. Kinds 10 and 11 are errors.
Unused bits are ignored.

Commit beat
~~~~~~~~~~~

``cmt_data[127:64]`` is the record's release header and ``cmt_data[63:0]`` is
``ptp_time[63:0]`` (seconds modulo 2^32 and nanoseconds) as driven on the port
two cycles before the cycle in which the beat is first presented on
``cmt_*``. The stamp does not change while the beat waits for ``cmt_ready``.

Normal operation
----------------

Start
~~~~~

Software writes ``START_SEQ``, ``REPLICA_EN`` and ``QUORUM`` and then sets
``CTRL.ENABLE``. Setting ENABLE from 0 to 1 seeds the next expected sequence,
the log base, the next commit and every enabled replica's frontier with
``START_SEQ``, and marks every bitmap word invalid. A later write of
``START_SEQ`` takes effect only at the next rising of ENABLE.

Ingress and live multicast
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit counts beats itself. Each accepted beat is the first or the second
beat of a record, alternately, starting with a first beat after reset and
after ENABLE rises. ``in_tlast`` is checked, not used for framing: a first beat
with ``in_tlast`` high or a second beat with it low sets ``ERR_STATUS.FRAMING``,
and the beat is still taken as the count says.

The first beat's sequence must equal the next expected sequence ``next``. A
record whose sequence differs sets ``ERR_STATUS.SEQ_GAP`` and is dropped with
both its beats: it is not logged, sent or counted, and ``next`` stays.
A record is accepted with its first beat, which increments ``next`` and
``RECORD_COUNT``.

``in_tready`` for a first beat is high only while the unit is enabled and the
log is not full. For a second beat it is high whenever the core logic is out of
reset, so a record once started can always complete, as long as it does so
before ``ENABLE`` rises again (see `Stop and restart`_).

Every accepted record leaves on ``live_*``, each beat exactly four cycles
after the cycle in which that beat was taken (live latency 4 cycles, against a
limit of 5). ``live_mask`` is ``REPLICA_EN`` as sampled for the record's first
beat and is the same on both beats, so a mask change between the beats never
sends half a record.

Log and log base
~~~~~~~~~~~~~~~~

The log holds the last 512 records. The log base is the lowest sequence still
needed: the lowest, as offsets from the previous base, of every enabled
replica's frontier, the read point of every catch-up context from its grant
until it has read its last record or a stop or a disable ends it, the first
sequence of every parked gap request, and the next commit to emit. The base
never moves back. The log is full when ``next`` is 512 above the base,
counting records in flight between the port and the log. Only records below
the base are overwritten.

Acks and frontiers
~~~~~~~~~~~~~~~~~~

The ack, gap and commit rules below measure against the log end L: one past
the newest record whose second beat has been written into the log. L trails
``next`` only while a record is between the port and the log, and every
record whose second beat has appeared on ``live_*`` lies below L.

Each replica r has a frontier f(r): every sequence below it is known to be held
by r. Each replica's port takes at most one beat per cycle, and the six ports
work in parallel. A beat is applied in its lane cycle, which is the cycle after
its transfer, or later while the port is stalled (see the ready rules below).
Every check of an ack or a gap request against L and the base uses their
values in its lane cycle.

For a selective ack with base B, let d be B minus the base as a signed 48-bit
number. If d is above L minus the base, the ack is ahead of anything
sent: it sets ``ERR_STATUS.ACK_AHEAD`` and is ignored. Otherwise it is applied,
even when B lies below the base or below f(r), because a replica may keep an
old B while it fills that block's bitmap. Applying it means:

* the held set of r gains every sequence below B and every sequence of B's
  64-aligned block whose bitmap bit is 1;
* only held sequences in [f(r), L) are kept; the rest are dropped without
  error;
* f(r) moves to the lowest sequence at or above f(r) that is not held, by this
  ack or by bits stored earlier, and never beyond L;
* held sequences above the new frontier are stored in r's bitmap window.

An ack never moves a frontier back. For example, with f(r) = 64 and L = 100, a replica that holds 64 to 73 and sends B = 70 with bits 0 to 9 set moves
its frontier to 74. If it later sends B = 74 with bit 11 set (sequence 75),
the frontier stays at 74 and 75 is stored. A third ack with bit 10 set
(sequence 74) then moves the frontier to 76.

Stored bits are kept per replica in eight 64-bit words, one per 64-aligned block
of the 512-sequence window. A word becomes invalid when the frontier leaves it,
and an invalid word reads as zero, so a bit stored one log lap earlier can never
move a frontier. Two acks of one replica that touch the same word in
consecutive cycles give exactly the result of applying them in order.

While the unit is enabled, the port of an enabled replica holds
``ackN_ready`` low in these cases and high otherwise:

* While it holds a gap request, that is in the cycle after the request's
  transfer and in every cycle in which the request waits for its lane cycle.
  A lane takes a gap request only in the first cycle of every four-cycle
  window of the log base, so the request waits in the other three. The
  windows are counted from the second cycle after the edge that sets
  ``ENABLE``.
* While a request of the replica is parked, unless the replica offered a beat
  other than a gap request in the cycle before and it was not taken. The port
  then takes at most one ack every two cycles, and never a second gap
  request.
* After an ack that makes bitmap work (see `Quorum and commits`_), the port
  takes one more beat and then holds ``ackN_ready`` low through the fourth
  cycle after that ack's lane cycle, one cycle longer for each job of another
  replica served ahead of it at the bitmap pipeline.

For example, four selective acks offered right behind a gap request whose lane
cycle follows its transfer are taken from the second cycle after the request,
one per cycle if the request finds a free context and one every two cycles
while it stays parked.

Gap requests and catch-up
~~~~~~~~~~~~~~~~~~~~~~~~~

A gap request from replica r with first F and count N is accepted when
1 <= N <= 512 and base <= F < L (as offsets from the base), and N is then
clipped to L minus F. Anything else sets ``ERR_STATUS.GAP_INVALID`` and is
dropped. An ack of kind 10 or 11 sets ``ERR_STATUS.ACK_KIND`` and is dropped.

An accepted request takes the lowest-numbered free catch-up context, reserved
in the cycle of the grant. With every context busy, it is parked, one per
replica, and the replica's later selective acks are still taken at the rate
given in `Acks and frontiers`_. A second gap request from a replica that
already has one parked waits in its port with ``ackN_ready`` low, and so do
the acks behind it, until the parked request is granted. Parked requests are granted round-robin by
replica as contexts free up, and each holds the log base while it waits.

A context replays records F to F + N - 1 in sequence order on ``rtx_*``, two
beats a record with ``rtx_last`` on the second and ``rtx_replica`` = r, with
the data exactly as it arrived on ``in_tdata``. Beats of different records
never interleave. The order of records between contexts is free. Replay reads
only log banks that no live write uses in that cycle, and the retransmit bus
can carry one beat per cycle, so under full live load (a record every two
cycles) it still reaches at least one beat every two cycles. ``RTX_COUNT``
counts replayed records.

Quorum and commits
~~~~~~~~~~~~~~~~~~

With Q = ``QUORUM`` and E the enabled replicas, the commit point is the Q-th
highest frontier in E, as offsets from the base. Every record below it is held
by at least Q enabled replicas. Records from the next commit to emit (NC) up to
the commit point are released in sequence order, each exactly once, at most one
per cycle, as commit beats on ``cmt_*``. NC never moves back. ``COMMIT_COUNT``
counts released commits.

If Q is 0 or above the number of enabled replicas, no commit is released,
``STATUS.QUORUM_INVALID`` is 1, and ``ERR_STATUS.QUORUM_INVALID`` is set as
given in `Errors`_.

Without contention, the commit of a record leaves at most 12 cycles after the
ack that completes its quorum: the count runs from the cycle of the ack's
transfer to the cycle in which the commit beat is first presented on
``cmt_*``, with ``cmt_ready`` high and no older commit waiting. How long an
ack takes depends on the word of f(r), which is valid once it has taken stored
bits since the frontier entered it. With h the frontier that the ack reaches
by itself:

* If the word is invalid, or h lies beyond it, f(r) moves to h in the lane,
  and the held bits above h are written by a store job.
* If the word is valid and full, and the ack holds f(r), f(r) moves to the
  start of the next block in the lane.
* Otherwise, if the word is valid and the ack holds f(r) or bits above h, a
  merge job moves f(r) through the bitmap pipeline.

An ack that moves f(r) in the lane takes 8 cycles, and one that moves it by a
merge job takes 12, plus one cycle for each job of another replica served
ahead of it at the bitmap pipeline. Store and merge jobs are the ack's bitmap
work. For example, with ``QUORUM`` 2 and replica 0 ahead, replica 1 at S with
its word never written sends B = S + 1 with the bit of S + 3. f(1) moves to
S + 1 in the lane, a store job writes S + 3, and the commit of S is first
presented 8 cycles after the ack.

Replica enable
~~~~~~~~~~~~~~

Acks from a disabled replica are accepted (ready high) and dropped without
error. Disabling replica r takes its frontier out of the quorum (see
`Registers`_) and the base, clears its stored bits, cancels its parked gap
request and its pending bitmap work, and ends its contexts as a stop does (see
`Stop and restart`_). Enabling r while the unit runs sets f(r) to NC with every
word invalid, so r never counts for a record it has not acked after the
enable.

Stop and restart
~~~~~~~~~~~~~~~~

Clearing ENABLE stops the unit at a record boundary. A record in progress at
ingress can still complete, and no further first beat or ack is accepted.
Parked requests are dropped. Every context ends after the record in progress,
whose second beat is still read from the log. The records already read, that
one among them, still leave whole on ``rtx_*``, at most three records in all
including the one on ``rtx_*``. No further commit is released, but one commit
may already have been released into the register behind a beat waiting on
``cmt_*``. It leaves after that beat, also after a restart and ahead of the
new run's commits, and ``COMMIT_SEQ`` and ``COMMIT_COUNT`` counted it when it
was released. The same holds after a change of ``QUORUM`` or ``REPLICA_EN``.
Beats already presented on ``rtx_*`` or ``cmt_*`` stay until accepted.
Setting ENABLE again is a restart from ``START_SEQ``.

For example, with ``cmt_ready`` low and a backlog of 50 commits, S is
presented and waits, and S + 1 is released behind it. ENABLE is cleared, the
unit is restarted from a new ``START_SEQ`` and then ``cmt_ready`` rises. S + 1
is presented after S and before the new run's commits.

The source must finish a record that it has started before ENABLE is set
again, or abandon it. The beat count restarts at a first beat when ENABLE
rises, so a second beat that arrives after the rise is taken as a first beat,
and the count then stays out of step with a source that keeps to whole records
until the next restart. With the first beat of a record taken before a stop
and its second beat sent after the restart, no record that follows is
accepted: ``RECORD_COUNT`` and ``NEXT_SEQ`` stand still, and ``FRAMING`` and
``SEQ_GAP`` are set.

Registers
---------

The registers sit in the core domain behind the AXI4-Lite front end on
cfg_clk. An access takes effect at the one core edge that performs it.
No register has a read side effect. A 48-bit value is read in two halves and
the halves are not sampled together.

=========== ================== ====== ==================================================
Offset      Name               Access Fields
=========== ================== ====== ==================================================
0x000       ID                 RO     0x524C5501
0x004       CONFIG             RO     [7:0] catch-up contexts (8), [15:8] replicas
                                      (6), [31:16] log records (512): 0x02000608
0x008       CTRL               RW     [0] ENABLE
0x00C       STATUS             RO     [0] ENABLE, [1] LOG_FULL, [2] QUORUM_INVALID
0x010       START_SEQ_LO       RW     [31:0] start sequence bits [31:0]
0x014       START_SEQ_HI       RW     [15:0] start sequence bits [47:32]
0x018       REPLICA_EN         RW     [5:0] replica enable mask, reset 0x3F
0x01C       QUORUM             RW     [2:0] quorum, reset 4
0x020       ERR_STATUS         W1C    [0] FRAMING, [1] SEQ_GAP, [2] ACK_AHEAD,
                                      [3] GAP_INVALID, [4] ACK_KIND,
                                      [5] QUORUM_INVALID
0x024       IRQ_ENABLE         RW     [5:0] one enable per ERR_STATUS bit
0x028       NEXT_SEQ_LO        RO     next expected sequence [31:0]
0x02C       NEXT_SEQ_HI        RO     [15:0] next expected sequence [47:32]
0x030       BASE_LO            RO     log base [31:0]
0x034       BASE_HI            RO     [15:0] log base [47:32]
0x038       COMMIT_SEQ_LO      RO     next commit to emit [31:0]
0x03C       COMMIT_SEQ_HI      RO     [15:0] next commit to emit [47:32]
0x040+8r    FRONTIER_LO(r)     RO     frontier of replica r [31:0], r = 0 to 5
0x044+8r    FRONTIER_HI(r)     RO     [15:0] frontier of replica r [47:32]
0x070       CONTEXT_BUSY       RO     [7:0] one bit per catch-up context
0x074       GAP_PARKED         RO     [5:0] one bit per replica
0x080       RECORD_COUNT       RO     records accepted, wraps at 2^32
0x084       COMMIT_COUNT       RO     commits released, wraps at 2^32
0x088       RTX_COUNT          RO     records replayed, wraps at 2^32
0x090       PTP_SNAP_CTRL      WO     writing 1 to bit 0 takes a time snapshot; reads 0
0x094       PTP_SNAP_0         RO     snapshot [31:0]
0x098       PTP_SNAP_1         RO     snapshot [63:32]
0x09C       PTP_SNAP_2         RO     [15:0] snapshot [79:64]
=========== ================== ====== ==================================================

Every register resets to 0 except ``ID``, ``CONFIG``, ``REPLICA_EN`` (0x3F)
and ``QUORUM`` (4). Counters and read-only values reset with the core logic.
A write changes a field only where the strobe of its byte is set. Every field
lies in byte 0, except ``START_SEQ``, whose six bytes are written one by one.
A write to a read-only register is ignored and answered OKAY. An access to an
address not in the table is answered SLVERR, with read data 0. Address bits
[1:0] are ignored.

A read returns the values that the registers held just before the core edge
that performs it. An update that the hardware makes at that same edge (a
count, an error event, a frontier move) shows only in a later read. The
table gives how soon a read shows an event: a read performed at edge t + k or
later returns an event of cycle t.

=============================== ============================================= ==========
Register                        Event in cycle t                              k
=============================== ============================================= ==========
``NEXT_SEQ``                    first beat of an accepted record taken        2
``RECORD_COUNT``                first beat of an accepted record taken        3
``ERR_STATUS.FRAMING``,         beat taken                                    3
``SEQ_GAP``
``FRONTIER(r)``                 lane cycle of an ack that moves f(r) in the   1
                                lane
``FRONTIER(r)``                 lane cycle of an ack that moves f(r) by a     5, plus one for each job served ahead
                                merge job
``ERR_STATUS.ACK_AHEAD``,       lane cycle of the ack or gap request          2
``GAP_INVALID``, ``ACK_KIND``
``BASE``                        the lowest of its points moves at edge t (for 8, not before 5
                                a frontier moved in the lane, the end of the
                                ack's lane cycle)
``COMMIT_SEQ``                  commit first presented on ``cmt_*``           0
``COMMIT_COUNT``                commit first presented on ``cmt_*``           1
``RTX_COUNT``                   second beat of a replayed record taken on     2
                                ``rtx_*``
``ERR_STATUS.QUORUM_INVALID``   a write of ``QUORUM``, or one that sets       3
                                ``ENABLE``, starts the condition at edge t
``ERR_STATUS.QUORUM_INVALID``   a write of ``REPLICA_EN`` starts it at edge t 4
``STATUS.QUORUM_INVALID``       a write of ``QUORUM`` (``REPLICA_EN``)        2 (3)
                                changes it at edge t
=============================== ============================================= ==========

``FRONTIER(r)`` is not defined while replica r is disabled. A context's bit in
``CONTEXT_BUSY`` is set from its grant until it has read its last record from
the log. The context is then free and out of the log base, while up to three
records may still be on their way to ``rtx_*``.

``irq`` is the OR over the bits of ``ERR_STATUS`` AND ``IRQ_ENABLE``,
registered on cfg_clk. It changes at the first cfg edge after the core edge
that changes either register, so one or two core cycles later.

A snapshot holds the ``ptp_time`` value of a cycle between the write's address
handshake and its response.

A change of ``QUORUM`` applies to the commits released from the third core
edge after the edge that performs the write, and a change of ``REPLICA_EN``
from the fourth. A commit released at an edge is first presented on ``cmt_*``
in the next cycle, or after the beat waiting there, and it stays released.
Lowering ``QUORUM`` can release a burst of commits, one per cycle.

Where requests meet
-------------------

================================================ ====================================================
Case                                             Outcome
================================================ ====================================================
AXI4-Lite write and read of one register waiting The write is performed first, so the read returns
in the same cycle                                the written value. One access is served at a time.
AW and W in different cycles                     Either may come first. The write starts once both
                                                 are held. A read that arrives while one half of a
                                                 write is held waits for that write.
W1C of an ERR_STATUS bit in the cycle that its   The bit stays set.
event occurs
Live write and catch-up read on one log bank     The live write takes the bank. The context reads
                                                 another bank or waits. It never delays ingress.
Commit header read meeting a header write on     The write takes the bank. The commit engine reads
one header bank                                  the other bank, which holds the next commit, into
                                                 one of its eight header slots. One commit per
                                                 cycle is kept.
Acks from several replicas in one cycle          All are taken in that cycle.
Acks of several replicas that complete the       Every frontier moves in that cycle. The record is
quorum of one record in one cycle                released once.
Register read at the edge where the hardware     The read returns the value from before that edge.
updates the register
Write of 1 to ``CTRL.ENABLE`` while it is 1      No effect. Nothing is seeded again, and a new
                                                 ``START_SEQ`` still waits for the next rise.
Records of several contexts ready for ``rtx_*``  One record at a time, its two beats in order. The
                                                 order of records between contexts is free.
One record sent live and replayed to the same    Both copies leave, each on its own port. The order
replica                                          between ``live_*`` and ``rtx_*`` is free.
Two acks of one replica on one bitmap word,      Same result as applying them in order.
back to back
Gap request while every context is busy          Parked, one per replica. A second waits with
                                                 ``ackN_ready`` low.
Gap requests of several replicas and one free    One grant per cycle, round-robin by replica from the
context                                          one after the replica last granted.
Change of QUORUM or REPLICA_EN with commits in   Released commits stay released. Later decisions
flight                                           use the new value (see `Registers`_).
Disable of a replica with its context replaying  The context ends after the record in progress,
                                                 and the records already read leave whole, as
                                                 after a stop.
Ack whose base lies below the log base           Applied without error, for bits at or above the
                                                 frontier.
Core reset while records, acks or gap requests   With ``core_rst_n`` low at edge t, every one of
are inside the unit                              them that has not left on an output port by edge
                                                 t + 3 is lost. That includes a beat or ack taken
                                                 at edge t + 3 itself, and a record of which only
                                                 the first beat was taken or has left on
                                                 ``live_*``, so the live bus can end on a first
                                                 beat.
Core reset while a beat waits on ``rtx_*`` or    A transfer at edge t + 3 still delivers the beat.
``cmt_*``                                        Otherwise the valid falls in cycle t + 4 without
                                                 a transfer, and the beat is not offered again.
================================================ ====================================================

Errors
------

============== =====================================================================
ERR_STATUS     Event
============== =====================================================================
FRAMING        ``in_tlast`` disagrees with the unit's beat count
SEQ_GAP        a first beat's sequence is not ``next``; the record is dropped
ACK_AHEAD      a selective ack's base lies above L; the ack is ignored
GAP_INVALID    a gap request with a count of 0 or above 512, or a first sequence
               outside [base, L)
ACK_KIND       an ack of kind 10 or 11
QUORUM_INVALID QUORUM is 0 or above the number of enabled replicas: the condition
               starts while enabled, or ENABLE rises while it holds
============== =====================================================================

Scan
----

In functional use ``scan_en`` is 0 and ``scan_in`` is ignored. In scan shift
``scan_en`` is 1, both clock ports run at 100 MHz, and eight chains shift from
``scan_in[i]`` to ``scan_out[i]``. Every scan flop passes on its inverted
output, so a chain of odd length inverts what is shifted through it. The
cfg_clk flops form chains of their own. Chain lengths are set by the layout
and are given with each routed run.
