R16: one rebuild from an empty build folder, with global-route margins for R15's last misses
==========================================================================================

R16 is the RTL of commit e2b383d (the RTL of R14 and R15) built by the flow of
commit db636c1 from an empty build folder in the project's checkout, by one
``make final THREADS=8`` and then one ``make signoff THREADS=8``, so that
every stage, the ECO, the views, the whole sign-off configuration with the
lock compared and ``--record``, and the own checks come from one commit. R15's
stages had run in copies of the flow commits, partly at 4 threads.

Causes in R15 and the change
----------------------------

R15's sign-off (``runs/r14_route.rst``) left two classes open:

- Data slew at SS: 360.3 ps against 320 on ``net16848``, 82 pins in a box
  of 17 by 7.5 um, 79 of them the B2 inputs of AOI221x1 cells, driven by one
  BUFx10. On R14's global-route parasitics its worst load read 237.2 ps,
  below the goal of 256 ps that the flow's 20% slew margin gives, so the
  repair after global route left it whole. The extraction reads 1.52 times
  the estimate on this net.
- Hold at FF: -3.7 ps on 3 endpoints. Two are paths from data inputs
  (``in_tdata[20]`` to ``u_ingress.port_data[20]``, ``ack5_data[45]`` to
  the lane's ``port_seq[45]``). An input's hold check runs from the mean
  clock arrival at the port registers, to which the input budgets refer, to
  its capturing register, which sits on a branch up to 23 ps later. Global
  route had repaired every path to its 10 ps margin, so that skew moved by
  up to 14 ps between the global-route estimate and the extraction. The
  third (``port_data[143]`` through one inverter to ``beat_data[143]``,
  -2.5 ps) runs from the west strip's branch to a register 52 ps later in
  the main tree.

Commit db636c1 changes global route alone, through two figures of the
generated set-up, each with its reason there:

- ``grt_slew_margin`` 35: the repair after global route aims at 208 ps.
- ``grt_input_hold_margin`` 15: while hold is repaired at global route, the
  minimum input delay of every data input (not the clocks and not
  ``scan_en``) is lowered from 0 to -15 ps against the same mean arrival,
  and set back to 0 after, so that paths from inputs get 25 ps of margin.

The third hold path and the paths' setup are left to the ECO stage.

Trial on R14's tree
-------------------

Before R16 reached global route, the two changed stages were run on R14's
tree database (``4_cts.odb``, 4 threads) in a separate checkout of db636c1:

======================== ================= ====================
Global route of R14's    R14 (flow 91e07db) flow db636c1
tree
======================== ================= ====================
Slew misses at 35%/20%   5, 4 buffers      59, 65 buffers in 37 nets
``net16848``             82 pins           24 pins, split
Hold endpoints repaired  124               817 (RSZ-0064 on some)
HB cells                 1,458             2,126
Setup WNS, func, SS      +12.9 ps          +6.9 ps
Hold WNS, func, FF       +10.0 ps          +2.4 ps
======================== ================= ====================

The repair could not give every input path 25 ps (RSZ-0064): on the ack
lanes' inputs into ``port_seq``, the delay cell that it inserts
(HB4xp67, about 30 ps at FF) costs about 280 ps at SS with a 250 ps slew,
which setup does not leave. Those paths stop where setup binds, and the
worst of them read +2.4 ps of hold (against 0) after the input delay is set
back.

R16 up to global route
----------------------

====== ========================= ========= ======== ====================
Stage  Figures (func)            Setup SS  Hold FF  Cells, hold buffers
====== ========================= ========= ======== ====================
place  placement estimate        +3.9 ps   not run  61,437, 22.3% SLVT
cts    placement estimate        -1.7 ps   +9.5 ps  1,696 hold buffers
grt    global-route parasitics   +0.5 ps   +10.0 ps 2,208 hold buffers
====== ========================= ========= ======== ====================

R14, the same RTL through flow 91e07db at 4 threads, read +16.0, +13.3 and
+12.9 ps of setup at the same stages. The placement at 8 threads is another
placement, and the input hold margin costs setup on the inputs' paths: at
global route the three worst setup paths run from ``rtx_ready`` and
``ack4_data[29]`` and ``ack5_data[14]`` (+0.5 to +0.7 ps). Of the 2,208
hold buffers, 1,805 sit on paths from input ports and 139 on scan shift
paths (``scripts/hold_buffers.tcl``). Global route ended with no overflow
on any layer.

The tree, on the placement estimate (``scripts/clock_report.tcl`` on
``4_1_tree.odb``): insertion of core_clk 331.4 ps mean at SS, port skew
24.0 ps at SS and 29.1 ps at FF against 47.1, clock slew 57.7 ps at TT,
cfg_clk within 12.3 ps of core_clk's mean, every macro's lead within
60 +- 15 ps at SS (log bank 2 at 45.1 ps, its branch driver 72.9 um from its
buffer): CLOCK REPORT PASS.

Detailed route
--------------

Detailed routing of R16's global route at 8 threads ended with 0 violations
after 2 h 17 min (16 h 13 min of CPU), 29.8 GB at its peak, with 604,850 um
of wire and 717,062 vias (R14: 1 h 42 min, 596,661 um). Its first pass left
26,547 violations (R14: 20,689).

ECO
---

On the route's own extraction (``build/pnr/eco/route.spef``), the setup
misses at SS were all paths from ack inputs into the lanes' ``port_seq``
registers, worst ``ack4_data[25]`` at -27.6 ps on 10 endpoints, each through
one HB4xp67 that the global route's input hold margin had put in. The vt step
(27 swaps) left them as they were, since it keeps hold cells. Commit dc7c773
adds a pass to the vt-hold step: each hold cell on a failing setup path is
moved one flavour faster (RVT to LVT, same layout) and moved back if the
worst hold slack through it falls under 3 ps.

======================== ================== ==========================
ECO step, on the route's before              after
extracted wires (func)
======================== ================== ==========================
vt (SS)                  -27.6, -159.2 ps   -27.6, -126.8 ps, 27 swaps
hold cells (SS)          -27.6 ps           10 hold cells to LVT, 0 refused
vt-hold (FF hold)        -6.5, -22.3 ps     +0.6 ps, 4 swaps
after both               setup +1.2 ps, hold +0.6 ps
======================== ================== ==========================

The 41 flavour swaps were carried onto the routed database by odb, with every
net's wires kept. The session with both corners loaded again read -952.0 ps
of setup with ``scan_en`` free (``runs/r14_route.rst``); the func figures
above are those with it held at 0.

Sign-off
--------

``make signoff THREADS=8`` at commit dc7c773 built the final database, the
views (9 of 9 readbacks pass) and ran the whole configuration with the lock
compared and ``--record``: SIGNOFF FAIL, 25 passed. Slack and electrical
failed only on their pending rows, under which nothing failed any more (hold
at FF and data slew are met), and clocks failed on one clock pin:

::

    FAIL  clocks       14 of 16 items passed, 1784 s
            fail slew/func/TT: 89.29 ps (at most 60), u_ingress.log_end[3]$_DFF_P_/CLK; 1 of 6724 pins over

The pin hangs on ``clock_launch_log_end_3``, one of the four leaf buffers
that the tree stage gives the 48 ``log_end`` registers to clock them 30 ps
ahead of the mean. The registers are dealt out in groups of 12 by x alone,
so a group can run tall in y; on the placement estimate the worst clock pin
of the tree read 57.7 ps at TT. Grouping by both coordinates needs a new tree
and route, which were not run; the pin stands in ``signoff/pending``.

Commit 69eb258 takes out the two rows under which nothing failed and lists
the clock pin, and the whole configuration ran again on the same database
with ``--record``:

::

    OPEN  clocks       14 of 16 items passed, 1569 s
    SIGNOFF OPEN rlu (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ============== ==================== =========
Sign-off figure          Limit          R16 (69eb258)        R15
======================== ============== ==================== =========
Setup, func, SS          0 ps slack     +0.8 ps              +15.9 ps
Setup, func, TT          0 ps slack     +96.1 ps             +88.0 ps
Hold, FF                 0 ps slack     +0.6 ps              -3.7 ps
Hold, SS                 0 ps slack     +14.8 ps             +1.5 ps
Data slew                320 ps         passed               360.3 ps
Clock slew, TT           60 ps          89.3 ps (1 pin)      58.9 ps
Port skew                47.1 ps        35.2 ps              29.2 ps
Static IR                2%             1.14%                1.29%
Power                    -              88.1 mW              88.0 mW
Cells placed             -              65,193               64,230
Wire                     -              604,850 um           596,661 um
======================== ============== ==================== =========

Own checks on R16, from ``make signoff`` at dc7c773 on the same database:
floorplan pass (51.4% of the L, SLVT 24.7% of 65,193 cells), scan shift pass
(8 chains, 6,724 flops, 211 s), reset X check pass on the RTL and the final
netlist, WNS correlation pass (+0.5 ps at global route against +0.8 ps at
sign-off), RC correlation FAIL at 38.7% of 7,698 nets within 10%, as listed.
The own clock report on sign-off's extraction (run by hand after the second
sign-off run) fails 3 limits: the same clock pin, cfg_clk's mean 18.1 ps
after core_clk's at SS against 15, and log bank 2's lead at 75.3 ps against
60 +- 15 (R15: 94.3 ps). Both are in ``signoff/pending``.

Not run: the grouping of the log_end leaves by both coordinates, and any
second tree or route; the own clock report was not run on the routed
database's estimate.
