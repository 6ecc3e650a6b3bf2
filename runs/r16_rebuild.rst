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
