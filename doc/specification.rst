Epinal-RLU specification
========================

The replication and commit unit (RLU) sits on the exchange sequencer chip
between the sequencer core to the west and the six replica-link MACs to the
east. Every record that the core sequences is written into a 512-record log
and sent live to six matching-engine replicas. The replicas acknowledge what
they hold or ask for a gap to be replayed, and the unit replays those records
from the log. Once a programmable quorum of replicas holds a record, the unit
releases its commit, stamped with the chip's IEEE 1588 time.

The block is flat, and both the level and its top module are called ``rlu``.
It is built on ASAP7 with the 7.5-track library for 1.0625 GHz at SS, 0.63 V
and 100 C, and holds about 47,000 standard cells (an estimate until synthesis)
and seven SRAM macros. Everything that is seen at the ports and registers,
with every rule the testbench checks there, is given in the Epinal-RLU
interface and is not repeated here.

Clocks, resets and modes
------------------------

Both clocks arrive as ports on the south edge. ``core_clk`` runs at
1.0625 GHz (941.176 ps), the replica links' lane rate of 106.25 Gb/s divided
by 100, and clocks everything except the register front end. ``cfg_clk`` is
``core_clk`` divided by two outside the block, with rising edges aligned, and
clocks only the AXI4-Lite front end and the ``irq`` register. Because every
``cfg_clk`` edge is also a ``core_clk`` edge, paths between the two domains
are timed as synchronous within one core cycle and need no synchronizer.
Nothing in the block is asynchronous.

Setup is signed off at SS and hold at SS and FF. Both clocks carry 28 ps of
setup and 8 ps of hold uncertainty.

The two resets, ``core_rst_n`` and ``cfg_rst_n``, are active low and
synchronous to their own clock. Each is registered at its port and then
distributed through a pipelined tree, and only control state is reset. The
rule behind the reset behaviour is that no port accepts a transfer while the
logic behind it is in reset. Each ready is therefore released from the reset
leaf of the logic behind its port, never from the reset port itself. A core
reset also clears ``ENABLE``, because the sequencer keeps numbering while the
core is in reset and the unit can't guess where it will resume. Software seeds
the sequence state again before setting ``ENABLE``. The reset lengths and the
outcome of a register access caught by a reset are given in the Epinal-RLU
interface.

=====  ===========  ====================================  ========================
Mode   ``scan_en``  Clocks                                Port budgets
=====  ===========  ====================================  ========================
func   0            as above                              see `Port budgets`_
shift  1            both clock ports at 100 MHz, by the   5,000 ps on every port
                    tester, under their own names
=====  ===========  ====================================  ========================

Units and pipeline
------------------

================  ===========================================================
Unit              Contents
================  ===========================================================
``rlu_ingress``   port register, framing and sequence continuity check,
                  log-full stall, header capture
``rlu_log``       four log banks and two header banks, write path, bank
                  arbitration, read mux
``rlu_live``      live multicast pipeline across the die to the east edge
``rlu_ack``       six ack port registers and frontier lanes, one parked gap
                  request per replica, round-robin arbitration into the bitmap
``rlu_bitmap``    masked bitmap writes and reads, word-valid and word-full
                  flags, frontier moves over stored bits
``rlu_quorum``    quorum-th highest frontier, commit point and log base
``rlu_commit``    commit emission in sequence order, header reads into
                  eight slots, time stamp, commit output register
``rlu_catchup``   ``CATCHUP_CONTEXTS`` replay contexts, bank-aware scheduler,
                  retransmit output queue
``rlu_regs``      register file, counters, error status and interrupt cause
                  (``core_clk``)
``rlu_axil``      AXI4-Lite slave, the handshake to ``rlu_regs`` and the
                  ``irq`` register (``cfg_clk``)
wrappers          ``rlu_sram_*`` around each macro, ``rlu_clock_gate`` around
                  ``ICGx1_ASAP7_75t_R``
================  ===========================================================

Ingress takes one 256-bit beat per cycle, so a record every two cycles. A
record goes through four register stages on its way to the live port: the port
register, the continuity check, the log write and the east output. The live
mask is latched once per record, on the first beat.

Each replica has its own frontier lane in flops, so six acks that arrive in
the same cycle are all taken in that cycle. An ack moves its replica's
frontier by the rule in the Epinal-RLU interface. An ack that stores bits
above its new frontier, or that merges its bits with those stored in the
frontier's word, gives a job to the shared bitmap pipeline, where the six
replicas are served round-robin. Only a merge moves the frontier from the
pipeline. Every other frontier move goes straight from the lane to the quorum
stages.

Bitmap words carry a valid flag and a full flag per replica in flops, 96 flops
for six replicas of eight words. A word becomes invalid when the frontier
leaves it. An invalid word reads as zero and takes its first write with a full
mask, so a bit left over from an earlier lap of the log can never move a
frontier. Disabling a replica clears its flags and cancels its pending bitmap
work and its parked gap request, so enabling it later starts from a clean
window.

Frontiers and contexts hold 10-bit log offsets (``s[9:0]``) where the full
48-bit value isn't needed. Nine bits would not do, because a frontier can lie
a full 512 above the log base. Every window check is made as a distance from
the log base modulo 2^48, so the wrap of the sequence number needs no special
case. The log base itself is the lowest of its points taken as offsets from
the previous base, so a value that has wrapped never looks like the lowest.

``CATCHUP_CONTEXTS`` (8 to 16) is the parameter that moves the size most,
and the number of repairs in progress at once equals it. Trial synthesis (run
R01) gave 50,891 cells at 8 contexts and 54,201 at 16, so it is set to 8, the
value nearest the planned 47,000 cells. Each replica can park one gap request
while every context is busy, so its selective acks are still taken. A parked
request holds the log base, is checked again when it gets a context, and
reserves that context in the cycle of the grant. Two requests in consecutive
cycles therefore can't both be granted one free context.

Memories
--------

=====================  ==================  ============  =====================================
Instances              Macro               Size (um)     Contents and address
=====================  ==================  ============  =====================================
``u_log_bank0`` to 3   fakeram7_256x256    33.25 x 84.0  record s in bank s mod 4,
                       (1RW)                             word {s[8:2], beat}
``u_hdr_bank0``, 1     fakeram_256x64      16.72 x 42.0  release header of s in bank s mod 2,
                       (1RW)                             word s[8:1]
``u_ack_bitmap``       fakeregfile_64x64   8.36 x 28.0   replica r's 512-bit window in words
                       (1R1W, bit mask)                  {r, s[8:6]}, bit s[5:0]
=====================  ==================  ============  =====================================

Each macro sits inside an ``rlu_sram_*`` wrapper, and the flow scripts find
them by their master name. Every macro has its pins on its left edge on M4,
218 ps from clock to output and 50 ps of setup and hold. Each comes with a
single typical view, so timing carries a 10% derate on it, and every figure
that rests on these views is an estimate. The kit ships no usable simulation
model for the register file and ORs writes in the others, so the testbench
uses models of our own in ``sim/models``.

A live write owns its log bank for both beats. Catch-up reads take only banks
that no live write uses in that cycle, and the scheduler sees the next live
write one cycle ahead. A context that meets a live write falls one bank behind
it and then stays clear. For example, if record 40 is written to bank 0 in
cycles 10 and 11, a context whose next record is 36 waits and reads it in
cycles 12 and 13, while record 41 goes to bank 1. From then on the context
reads each bank in the two cycles right after the live write has left it.

The header banks are written on each record's first beat. Commits N and N+1
always sit in different header banks, so in every cycle at least one of the
next two commits lies in a bank that isn't being written. The commit engine
reads that one into its eight header slots and so releases one commit per
cycle even under full live load. A commit backlog therefore drains at one per
cycle while new records arrive at one per two.

The bitmap register file sets bits with a masked write. We never rely on it to
return data written in the same cycle, and the bitmap pipeline forwards its
pending writes instead.

Floorplan
---------

The outline is an L, a 5:4 rectangle less a north-east notch of 35% of its
width by 40% of its height, which the chip keeps for its time unit. The
target is 52% utilization (standard cells, taps and macros over the core)
measured on the routed design. The outline was fixed at RTL freeze at
247.21 x 197.77 um, with the notch at x above 160.69 and y above 118.66 (see
`Sizes and margins`_). The runs up to R05 used a first cut of 240 x 192 um.
We draw it as a polygon die, with the core 1.08 um (four rows) inside every
edge, and the notch is also blocked on every routing layer and left without
rows for the stages that only see the bounding box.

The log banks form a 2 x 2 array in the west part, facing a channel of about
30 um that holds the bank interface logic. Write data arrives over column A
from the ingress strip along the west edge, and read data leaves over column B
toward the east. Both cross the macros on M6, which is the only horizontal
layer above their M1 to M4 obstruction. Macro origins sit on a 2.16 um grid,
the least common multiple of the M4 pitch (48 nm) and the row height
(270 nm), so every macro pin lies on an M4 track. The floorplan script finds
each macro by its master name, reads its size, and rounds every origin down
onto the grid (g = 2.16 um, H the die height):

=====================  ======================================  ===================  ===========  ================
Macros                 Rule                                    Origin (um)          Orientation  Pins face
=====================  ======================================  ===================  ===========  ================
log banks, column A    x = 5g, y = 5g and H − 84.0 − 2g        x 10.8, y 10.8 and   MY           east, into the
                                                               108.0                             channel
log banks, column B    x = column A + 33.25 + 30 of channel    x 73.44, y 10.8 and  R0           west, into the
                                                               108.0                             channel
header banks           one grid step east of column B,         x 108.0, y 10.8 and  MY           east, to the
                       stacked from y = 5g, a step apart       54.0                              commit logic
bitmap register file   30 um in from the east edge, centred    x 207.36, y 43.2     MY           east, to the
                       on the height below the notch                                             ack lanes
=====================  ======================================  ===================  ===========  ================

The two rows leave 10.8 um below the array, 13.2 um between the rows and
5.77 um above. Rows stop 1.08 um short of every macro, so the 1.31 um gap
between column B and the header banks holds no cells. Catch-up, live output,
acks, quorum and commit fill the region below the notch and the strip east of
column B.

==========================  ===========================================  ===========
Edge                        Pins, in order                               Layers
==========================  ===========================================  ===========
West                        ``in_*``, spread over the height of the log  M4, M6
                            array
East, below the notch       ack0, ack1, ack2, ``rtx_*``, ``live_*``,     M4, M6
(south to north)            ack3, ack4, ack5
Notch edges                 ``ptp_time``, from 1 um off the inner        M5 (floor),
                            corner                                       M4, M6 (wall)
South (west to east, from   ``cmt_*``, clocks and resets, ``scan_*``,    M5
the header banks)           ``axil_*``, ``irq``
==========================  ===========================================  ===========

The pin positions of the frozen outline are listed in the Epinal-RLU
integration notes.

Signals route on M2 to M7, and M8 and M9 carry the chip grid. M1 is left to
the cells. The 7.5-track library has few M1 tracks and its pins are reached on
M2, as the review "Standard Cell Library Design and Optimization Methodology
for ASAP7 PDK" notes under Key findings.

Clock, power and test
---------------------

The ``core_clk`` tree is built from the south edge with the buffer list of the
generated technology setup, and its wires are estimated on M5 (23.7 ohm/um
with the fitted set-up) rather than with the platform's default of
51 ohm/um. The ``cfg_clk`` tree is
balanced to it within 30 ps, so the paths between the clocks see no more skew
than any other. The tree stage aims at 15 ps, half the allowance: it measures
the delay of one clock buffer at the root of ``cfg_clk`` and adds as many as
bring its mean arrival at SS up to 8 ps after core_clk's without passing it,
then swaps the chain's buffers from SLVT to LVT one at a time until the mean
lies within 3 ps of that. The chain speeds up more from SS to FF than the
core_clk tree, so balanced at SS alone it came 18 ps early at FF (R07); the
late aim centres the three corners (R08's tree: +13.5, +3.7 and -2.9 ps at
SS, TT and FF). Registers on port paths stay within 5% of the period of the
mean clock arrival.

The 48 registers of ``u_ingress.log_end`` are clocked 30 ps ahead of the mean
from leaf buffers of their own, at most 12 registers to a buffer so that the
leaves keep within the 60 ps clock slew limit. Up to run R11 they launched
the worst setup paths of the block, into every ack lane's ``frontier`` and the
bitmap's flags. The lanes now take what they need of L from registers loaded
with its next value, so L's paths end at those registers and at L itself,
and the early clock only adds margin there. Their own inputs come from
themselves and the record handshake, which have room. The 30 ps stays within
the port register allowance above.

The macro clock pins are taken off the tree before it is built, and each is
hung on a clock buffer of its own, fed from the free ``core_clk`` branch whose
arrival and distance suit best, so that it is clocked about 60 ps before the
flops' mean. The choice is made again three times from the measured delay
(in R05 the macros ended 60 to 142 ps ahead). A macro that still lands more
than 8 ps early gets a small clock buffer in series ahead of its own, which
R07's tree lacked (``hdr_bank0`` ended 81.8 ps ahead there). The macros need
50 ps of hold at every corner, and at FF a flop's own clock-to-Q falls short
of that, so without the early clock every macro input would need a chain of
hold buffers. The reason and the figures are in `SRAM paths`_.

Clock gates are instantiated in the RTL through ``rlu_clock_gate``, on the
context registers, the ack port registers, the retransmit queue and the
register file. Their test enable is ``scan_en``.

The power grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and
M9 straps at the chip's pitch. The macros are joined through their M4 pins by
M5 straps. The chip feeds the block from bumps on a 50 um square grid for each
rail, VDD at (25 + 50i, 25 + 50j) um and VSS at (25 + 50i, 50 + 50j) um from
the die origin, each landing on a 16 um square pad on M9. Only pads that lie
wholly inside the L count as sources. VSS gets fewer of them than VDD, so the
M8 and M9 straps are sized for VSS. Static IR is run on each rail from the
first floorplan on, with the macros at 8, 3 and 2 mW (estimates, since the kit
has no SRAM power).

Scan is full, with eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
The RTL carries the scan ports with ``scan_out`` tied low. The flow swaps every
flop for a scan flop and stitches the chains by location after global
placement. The ``cfg_clk`` flops form a chain of their own, so no chain
changes clock and none needs a lockup latch. ASAP7's SDFH scan flops have no
reset and only a QN output, so the chains invert and every reset in the RTL is
synchronous.

Flow and verification
---------------------

OpenROAD-flow-scripts runs synthesis, and our own Tcl stages follow:
floorplan, power grid, placement with scan swap and stitch, clock tree, global
route, detailed route, ECO and final views. A generator builds the technology
setup from the installed kit at build time (don't-use, Vt, clock and hold
cells, per-layer RC and stage margins), and it may only remove cells or tighten
margins. SLVT cells are kept to at most 35% of all cells. The per-layer RC is
fitted so that wire delay after global route lies within 10% of sign-off
extraction on 90% of the nets longer than 20 um, and global-route WNS lies
within 25 ps of sign-off WNS. How the fit is made, and what it gave on run
R05, is in the Epinal-RLU RC correlation record.

The protocol rules of the Epinal-RLU interface for acks, gaps, commits and the
log base are model-checked in Murphi (``make model``) at two replicas, two
contexts and a log of four records, the smallest size at which requests
collide. The model checks ownership, data, order and deadlock.

The self-checking testbench is written from this specification and the
interface, against a SystemVerilog reference model. Its workload run prints
``FIGURE cycles_per_record`` and ``FIGURE cycles_per_rtx_beat``, and an
uncontended run prints ``FIGURE live_latency_cycles`` and
``FIGURE commit_latency_cycles``. Our own scripts add a scan shift simulation
through every chain and a four-state Icarus run in which no control output is
unknown after reset.

Sizes and margins
-----------------

Kit figures below come from the asap7 platform's LEF, track and Liberty files
at SS (0.63 V, 100 C). Flow figures come from the sign-off tool's notes
"closing: tool traps between a stock flow and sign-off", section "asap7, at
20,000 cells and more", called the notes below. Every figure marked as an
estimate is replaced by a measured one once synthesis or a layout run gives
it.

Outline
~~~~~~~

We size the outline so that the routed design sits at 52%.

* Standard cells. We assume an average of 0.12 um2 per cell at the scan
  netlist (estimate). It comes from about one cell in six being a flop at the
  SDFHx1's 0.365 um2 and the rest averaging 0.07 um2, between a NAND2xp33
  (0.058 um2) and an AO22x1 (0.131 um2). That gives
  47,000 × 0.12 = 5,640 um2.
* Growth. The notes report 8 to 24% of cell area added from the scan netlist
  to routing by the clock tree, hold buffers and repair. We size for the upper
  end, 5,640 × 1.24 = 6,994 um2.
* Macros, from their LEF sizes:
  4 × 33.25 × 84.0 + 2 × 16.72 × 42.0 + 8.36 × 28.0
  = 11,172 + 1,404 + 234 = 12,811 um2.
* Taps. A tap every 25 um in each of the 711 rows, plus end caps at row ends
  and macro edges, makes about 8,000 cells of 0.029 um2, about 250 um2
  (estimate).

The routed design then needs 6,994 + 12,811 + 250 = 20,055 um2, so the core
at 52% is 20,055 / 0.52 = 38,567 um2. We count the whole L as core. An L of
width W has height 0.8 W and area 0.8 W² × (1 − 0.35 × 0.40) = 0.688 W², which
gives W = 236.8 um and H = 189.4 um.

The first cut of 240 x 192 um has 46,080 × 0.86 = 39,629 um2, so the same
cells would sit at 50.6%, and at 48.3% with the low growth of 8%. The first cut
was kept until RTL freeze.

At freeze the outline was recomputed from the routed design of run R05,
whose cells and taps take 8,556 um2. With the macros that is 21,367 um2, so
the core at 52% is 41,090 um2. The floorplan check counts the core as the
rectangle 1.08 um inside the die less the notch at its full size, which is
(W − 2.16)(0.8 W − 2.16) − 0.112 W². That gives W = 247.21 um and
H = 197.77 um, the notch at x above 160.69 and y above 118.66 (86.52 x
79.11 um), and 48,890 um2 for the bounding box. R05's tree and hold buffers
are part of the 8,556 um2, and a better tree needs fewer of them, so the
outline is an upper bound until the next routed run measures it.

Pins per edge
~~~~~~~~~~~~~

The counts come from the port list of the Epinal-RLU interface. Pins on the
east and west edges use the horizontal layers M4 (48 nm pitch) and M6 (64 nm),
alternately. Pins on the south edge use the vertical layer M5 (48 nm). The
lengths are those of the frozen outline, as the floorplan script sets them.

==================  ============================================  ======  ============  ==============  ===============
Edge                Groups                                        Pins    Length (um)   Tracks          Tracks per pin
==================  ============================================  ======  ============  ==============  ===============
East, below notch   6 acks × 130, ``rtx_*`` 262, ``live_*`` 264   1,306   111.2         2,316 + 1,737   3.1
West                ``in_*`` 259                                  259     181.2         3,775 + 2,831   25.5
South               ``cmt_*`` 130, clocks and resets 4,           258     137.2         2,858           11.1
                    ``scan_*`` 17, ``axil_*`` 106, ``irq`` 1
Notch edges         ``ptp_time`` 80, 40 on each                   80      10 + 10       208 + 364       5.2, 9.1
==================  ============================================  ======  ============  ==============  ===============

The east length is the edge below the notch (118.66 um) less a 2 um
keep-out at each corner and seven 0.5 um gaps between the groups. The west
length is the height of the log array, from 10.8 to 192.0 um. The south
stretch runs from the header banks' west edge (x = 108.0) to 2 um short of
the east corner, and each notch edge takes its 40 time pins at a 0.25 um
pitch from 1 um off the inner corner. On the notch the two track counts are
those of M5 on the floor and of M4 and M6 together on the wall.

Only the east edge is crowded. Its 1,306 pins fill about a third of the M4
and M6 tracks there, with each layer taking a pin every 0.17 um, which is
every third or fourth M4 track and every second or third M6 track. At an
even spread each pin takes 0.085 um of edge, so an ack group takes about
11.1 um and each bus about 22.3 um, and the groups end at these heights above
the south edge:

=====  =====  =====  =========  ==========  =====  ======  ======
ack0   ack1   ack2   ``rtx_*``  ``live_*``  ack3   ack4    ack5
=====  =====  =====  =========  ==========  =====  ======  ======
13.1   24.6   36.2   59.0       82.0        93.5   105.1   116.7
=====  =====  =====  =========  ==========  =====  ======  ======

Port budgets
~~~~~~~~~~~~

Each budget is the time taken outside the block, counted from the mean clock
arrival at the registers. What is left inside is the period less the budget
and 28 ps of uncertainty. From that we take the fixed costs of the path:

* On an input, the outside driver is a BUFx4 at 20 ps input slew into about
  10 fF, which takes 57 ps (the larger of 52 ps rising and 57 ps falling).
* On an output, our own driver into the 10 fF load is taken as a BUFx4 too
  (57 ps), after a DFFHQNx1 clock-to-Q of about 100 ps at 40 ps clock slew.
* DFFHQNx1 setup is about 20 ps.
* 5% OCV on a clock insertion of about 300 ps costs 15 ps. The insertion is an
  estimate from the notes, which report it for a 52,000-cell block with the
  tree estimated on M5.
* A port register may sit up to 5% of the period from the mean arrival, which
  is 47 ps on ``core_clk`` and 94 ps on ``cfg_clk``.

The rest, divided by 1.05 for OCV on our own cells and nets, is what the logic
and wires between the port and its register may take. For an input that is
(left − 57 − 20 − 15 − skew) / 1.05, and for an output
(left − 15 − skew) / 1.05 − 100 − 57.

===================  ==========  =======  ===========  ============  ==============
Interface            Clock       Dir      Budget (ps)  Left (ps)     Logic (ps)
===================  ==========  =======  ===========  ============  ==============
Ingress              core_clk    in       376          537           379
Ingress              core_clk    out      376          537           295
Time                 core_clk    in       329          584           424
Acks                 core_clk    in       470          443           290
Acks                 core_clk    out      470          443           206
Live and retransmit  core_clk    out      470          443           206
Retransmit ready     core_clk    in       470          443           290
``core_rst_n``       core_clk    in       470          443           290
Commits              core_clk    in       518          395           244
Commits              core_clk    out      518          395           160
AXI4-Lite            cfg_clk     in       847          1,007         782
AXI4-Lite            cfg_clk     out      847          1,007         698
``irq``              cfg_clk     out      847          1,007         698
``cfg_rst_n``        cfg_clk     in       470          1,384         1,141
===================  ==========  =======  ===========  ============  ==============

Commits are the tightest. With 160 ps left after the commit output register,
that register must sit beside the ``cmt_*`` pins at the west end of the south
edge, and the stage before it carries the distance from the header banks.
Likewise ``cmt_ready`` has 244 ps, which reaches only logic next to its pin,
so nothing far inside the commit engine may depend on it in the same cycle.
Every output register on the east edge has 206 ps and is placed by its pins.
``rtx_ready`` has 290 ps and enables all 260 flops of the retransmit output
register, so the flow sets that register down in the rows beside the ``rtx_*``
pins before global placement, and holds it there while the rest is placed.
Left to the placer, it went beside the retransmit queue up to 200 um inside
(run R10). The ingress ready register is held beside its pin in the same way.

The AXI4-Lite paths and ``irq`` have ample room. ``irq`` must still be
launched on ``cfg_clk``. Launched on ``core_clk``, it would leave the core
edge at 941 ps for a capture at 1,882 ps with 847 ps outside, which leaves
66 ps after uncertainty, less than its clock-to-Q and output driver.

SRAM paths
~~~~~~~~~~

With the 10% derate the macros' clock-to-output is 218 × 1.1 = 240 ps, and we
keep the same 10% on setup and hold, 55 ps. The macro clock is 60 ps early.

* Read, macro output to a flop: 941 − 28 uncertainty − 20 setup − 15 OCV
  + 60 early − 240 = 698 ps, so 698 / 1.05 = 665 ps for the read mux and the
  wire. Without the early clock it would be 608 ps.
* Write, flop to a macro input: 941 − 60 early − 28 − 55 setup − 15 OCV
  = 783 ps, so 783 / 1.05 − 100 clock-to-Q = 646 ps for logic and wire.

Both are comfortable, and the early clock moves 60 ps from the write side,
which has more than it needs, to the read side, which crosses the die. The
reason for it is hold. A DFFHQNx1 at FF has about 35 ps of clock-to-Q, while a
macro input must hold for 55 ps plus 8 ps of hold uncertainty after the macro
clock. Clocked together, each input would be about 30 ps short before OCV,
and the notes put the cost at about five buffers an input. The macros have
1,354 inputs (4 × 266 + 2 × 74 + 142), so that would be nearly 7,000 hold
buffers, about 14% of the design. With the macro clock 60 ps early,
35 + 60 − 55 − 8 leaves about 30 ps for OCV between the two clock branches.
On the read side the macro's output arrives 218 × 0.9 − 60 = 136 ps after the
flops' clock edge at the earliest, far beyond any flop hold.

Live path
~~~~~~~~~

The live path has four register stages against the limit of 5 cycles, so
``live_latency_cycles`` is 4.

=====  ====================  ===================================
Stage  Register              Placed
=====  ====================  ===================================
1      port register         at the ``in_*`` pins, west edge
2      continuity check      ingress strip, west of column A
3      log write             bank channel
4      east output           at the ``live_*`` pins, east edge
=====  ====================  ===================================

The longest hop is stage 3 to 4, from the channel (x of about 60 um) to the
east edge at x = 247.21, about 187 um on M6 over column B. From the BUFx4
tables at SS and the platform's M6 RC (11.9 ohm/um, 0.176 fF/um), a BUFx4
every 100 um gives about 1 ps/um (estimate), so the hop takes about 187 ps. A stage
has 941 − 28 − 20 − 15 = 878 ps, and 878 / 1.05 − 100 = 736 ps for logic and
wire. One stage could carry about 700 um of repeated wire, three times the die
width, so the live path has a whole spare cycle and the stages are placed by
the data flow rather than by distance.

Ack to commit
~~~~~~~~~~~~~

The common path from an ack port to the commit port has eight register stages
against the limit of 12 cycles, so ``commit_latency_cycles`` is 8.

=====  ==========================  ===============
Stage  Register                    Unit
=====  ==========================  ===============
1      ack port register           ``rlu_ack``
2      frontier lane               ``rlu_ack``
3      quorum, first stage         ``rlu_quorum``
4      quorum, second stage        ``rlu_quorum``
5      commit point                ``rlu_quorum``
6      header read                 ``rlu_commit``
7      header buffer               ``rlu_commit``
8      commit output register      ``rlu_commit``
=====  ==========================  ===============

This is the path of an ack that moves its frontier in the lane, and the
Epinal-RLU interface (Quorum and commits) says which acks do. An ack whose
frontier moves through the bitmap pipeline adds its issue, read, data and merge
stages. How many cycles that adds is stated in the Epinal-RLU
microarchitecture.

Throughput
~~~~~~~~~~

Ingress and the live port carry one beat per cycle, so the unit sustains one
record per two cycles, which the workload run reports as
``cycles_per_record`` of 2.

Under full live load a live write holds one log bank for two cycles, so in
every cycle three of the four banks are free. A context that runs one bank
behind the live writes reads a beat every cycle, and the retransmit bus
carries one beat per cycle while ``rtx_ready`` is high. A context slowed by
``rtx_ready`` can meet the live write again. It then loses at most two
cycles, and only after the live writes have gained three records on it.

With several contexts, a record whose first beat is read just before the live
write reaches its bank waits two cycles for its second beat. The scheduler
sees each bank only one cycle ahead, so this happens when the retransmit
records run one cycle out of step with the live records. The rate can then
fall to about one beat per 1.9 cycles, still at least one beat per two
cycles. The workload run reports the rate as ``cycles_per_rtx_beat``.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The limit is 2% of 0.63 V, 12.6 mV on each rail. The block is flat, so the
whole of it belongs to the block grid, from the pads down to the cell rails.

A 16 um pad lies wholly inside the L when its centre is at least 8 um from
every edge of it. On the frozen outline that keeps centres between 8 and
239.21 um in x and 8 and 189.77 um in y, and a pad centred at x = 175 or 225
is lost to the notch once its centre lies above y = 110.66. The counts are the
same as on the first cut, where that height was 107.2.

=====  ======================  =====================  ==============  ================
Rail   Pad centres (um)        On the rectangle       Lost to notch   Inside the L
=====  ======================  =====================  ==============  ================
VDD    (25 + 50i, 25 + 50j)    20 (y = 25 to 175)     4 (y = 125,     16
                                                      175)
VSS    (25 + 50i, 50 + 50j)    15 (y = 50 to 150)     2 (y = 150)     13
=====  ======================  =====================  ==============  ================

The macros draw 4 × 8 + 2 × 3 + 2 = 40 mW (estimates, since the kit has no
SRAM power). We assume about 25 mW for the logic until the workload run gives
its activity (estimate). The block then draws 65 mW, 1.55 W/mm2 over the
42,046 um2 of the L (1.64 W/mm2 on the first cut), and 65 / 0.63 = 103 mA on
each rail, which is 6.4 mA per
VDD pad and 7.9 mA per VSS pad.

The notes measured 1.3% of drop at 1.6 W/mm2 with 16 um pads 50 um apart on
each rail, and 0.2% of the block's own on top, so we expect about 1.5% on VDD
(estimate). VSS is the weaker rail. It carries 23% more current per pad and has
no pad above y = 150, so the top of the upper log banks (y = 192.0) lies 42 um
from the nearest VSS pad centre. A log bank also draws 8 mW over its own 2,793 um2,
which is 2.9 W/mm2 and about 1.9 times the average, so the straps over the
banks matter most. The static IR run at the first floorplan replaces these
estimates with figures for both rails.
