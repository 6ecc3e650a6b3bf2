R14 and R15: the RTL of e2b383d routed, the ECO kept off the clock, and sign-off
==================================================================================

R14 takes the RTL of commit e2b383d (``runs/r12_rtl.rst``) from its global
route, made with the flow of commit 91e07db at 4 threads, through detailed
routing at 8 threads and the ECO stage. R15 is R14's routed database taken
through the ECO stage again with two changes to it. R15 was signed off with
the lock compared and ``--record``.

Detailed route
--------------

Detailed routing ended with 0 violations after 1 h 42 min at 8 threads,
29.9 GB at its peak, with 596,661 um of wire and 690,346 vias (R11: 620,600
um). It ran with the ECO fix of commit 9e11911 and the change below in the
flow's checkout, neither of which touches a stage before the ECO.

The ECO kept off the clock
--------------------------

R11's port skew miss at sign-off came from its ECO (``runs/r11_pin_registers.rst``):
the hold step had slowed seven clock buffers of the west strip's branch.
From commit f1187b5 every cell that drives a clock net is kept out of both
swap steps, and the hold step may slow the launching flop instead. R14 ran
with that change:

======================== ================== ==================
ECO step, on the route's  before             after
extracted wires
======================== ================== ==================
vt (SS)                  -36.3, -1,007 ps   +0.1 ps, 5 swaps
vt-hold (FF hold)        -9.2 ps            -2.5 ps, 4 swaps
======================== ================== ==================

The vt-hold session then read -949.4 ps of setup with ``scan_en`` free and
-4.7 ps with it held at 0. A session of SS alone on the final database read
-4.7 ps in both, and sign-off saw no such path, so the figure belongs to the
session with two corners; the path behind it was not traced. The worst
paths read from that session run from ``scan_in[7]`` into cfg_clk
registers with a clock network delay of -606 ps, which is the mixing of a
generated clock's latency between corners that the tool notes warn of.

R14's sign-off
--------------

The whole configuration ran on R14's final database without ``--record``,
at commit 34e100b with the port skew row taken out of the pending list in
the working tree (``build/signoff/r14a``): SIGNOFF FAIL, 26 passed, failed
slack, electrical and record.

- Setup at SS met at +4.2 ps. The setup row, under which nothing failed, was
  removed.
- Port skew at SS 29.2 ps, clock slew 58.9 ps at TT: clocks pass.
- Hold at FF -3.7 ps on 3 endpoints, in both modes.
- Data slew 368.6 ps at SS on 40 loads of one net (``net16848``, 82 pins,
  driven by one BUFx10 that placement's repair put in).
- ``record`` failed because the recorded figures were R11's.

Timing of the final database on the ECO's own extraction (a session of SS
alone) read -4.7 ps, on ``rtx_ready`` into ``u_catchup.rtx_data``, where the
swap step had ended at +0.1 ps. The step times the nets of swapped cells on
global-route estimates, which read better than the extraction that the swaps
keep.

R15: the ECO again
------------------

Two changes (commit 54e1659, the same in efebf50 but for a comment):

- The swap step aims 15 ps above zero (R14: +0.1 ps in the step against
  -4.7 ps on extraction; R11: -34.8 ps against -50.5 ps at sign-off).
- A hold swap takes the slow library's cell.

======================== ================== ==================
ECO step, on the route's  before             after
extracted wires
======================== ================== ==================
vt (SS)                  -36.3, -1,007 ps   +9.3 ps, 14 swaps
vt-hold (FF hold)        -9.2 ps            -2.5 ps, 4 swaps
======================== ================== ==================

The step stopped at +9.3 ps with no further swap to make. It swapped the
driver of ``net16848`` to SLVT, which took that net's worst load from 368.6
to 360.3 ps at SS. The hold step slowed four ingress port registers
(``u_ingress.port_data[141]`` and ``[143]`` to ``[145]``) from LVT to RVT.
The -949.4 ps figure came back in the hold session.

Sign-off
--------

The whole ``signoff`` configuration ran in the project's checkout at commit
8c7bb02 (RTL of e2b383d) on R15's database, with the lock compared and
``--record``: **SIGNOFF OPEN**, 26 passed, open: slack and electrical. It is
the first run in which everything that failed stands on the pending list.

============================ ================== ==================
Item                         R11                R15
============================ ================== ==================
Setup at SS                  -50.5 ps           +15.9 ps
Output setup at SS           +7.2 ps            +22.8 ps (``ack0_ready``)
Setup at TT                  +94.4 ps           +88.0 ps
Hold at SS and FF            +13.3, +2.4 ps     +1.5, -3.7 ps
Data slew at SS              303.4 ps           360.3 ps (fails)
Clock slew at TT             45.2 ps            58.9 ps
Port skew at SS              57.2 ps (fails)    29.2 ps
Static IR, VDD and VSS       0.97%, 1.43%       0.97%, 1.29% at 88.0 mW
Cells, utilization of the L  68,132, 52.0%      64,230, 51.1%
DRC, LVS, routing, gate-level pass               pass
Mutants                      29 of 30, 19 of 20 29 of 30, 19 of 20
============================ ================== ==================

The three hold misses at FF, 8.5 ps in all:

- ``in_tdata[20]`` to ``u_ingress.port_data[20]`` (-3.7 ps). The capturing
  register is clocked 23 ps after the register that the input budget refers
  to, and the path's one cell, the input buffer, is RVT already.
- ``u_ingress.port_data[143]`` through one RVT inverter to ``beat_data[143]``
  (-2.5 ps), with the launching register already slowed to RVT by the hold
  step.
- ``ack5_data[45]`` to the lane's ``port_seq[45]`` (-2.3 ps), through one
  SLVT input buffer, which the hold step did not take. Why was not traced;
  its own view had left one miss of 2.5 ps.

Own checks on R15's database: the floorplan check passes (51.1% of the L,
SLVT 26.1%), the scan shift passes through all 8 chains (6,724 scan flops),
the reset X check passes on the RTL and the netlist, and WNS correlation
passes (global route +12.9 ps, sign-off +15.9 ps). RC correlation fails as
listed, with 39.3% of 7,403 nets within 10%. ``make views`` built every view
and all 9 readbacks pass.

The own clock report, read on sign-off's extraction (``RLU_CHECK_SPEF``),
gives sign-off's port skew and clock slew, and misses its own plan for the
macro clocks' lead at SS on three macros: log bank 2 at 94.3 ps, header bank
1 at 39.1 ps and log bank 3 at 43.9 ps, against 60 +- 15 ps. On the
global-route database with the placement estimate it had read 59.1 ps for
log bank 2, whose branch runs 122 um from its buffer. The clock wires
extract faster than the tree stage's estimate. Sign-off's timing of every
macro path passes.

What is left
------------

Both misses need cells added on a routed database, with an incremental
detailed route, which the ECO stage has never completed (``make
eco-reroute``; R07's trial took about two hours). The fix at the cause
comes before routing:

- ``net16848``: the global-route estimate read 237.2 ps, within the 20%
  slew margin, where the extraction reads 360.3 ps. Why the estimate is so
  low for this net was not traced.
- Hold at the ingress and ack input ports: the capturing registers sit on
  branches later than the budget's reference register, and global route's
  hold margin of 10 ps did not cover the change to extracted wires.

Not checked
-----------

- R15's flow stages ran in a copy of commit 54e1659 with R14's build folder,
  and the pieces of ``make signoff`` ran one by one rather than as the one
  target. The checkout's flow differs from it only in where the grid's
  connectivity is checked (its own stage, ``make pdn-check``, in place of
  the end of the grid stage and the start of placement) and by a comment in
  the ECO script. None of these writes to a database, but the stage
  hashes differ, so ``make`` in the checkout would run every stage from the
  grid again; that rebuild was not run.
- The routed database before R15's ECO was not timed on sign-off's own
  extraction.
