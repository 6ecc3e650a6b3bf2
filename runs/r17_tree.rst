R17: the log_end launch leaves grouped by distance, and cfg_clk aimed at core_clk's mean
=========================================================================================

R17 is the RTL of commit e2b383d (that of R14 to R16) through the flow of
commit e7439c0, which changes only the tree stage (``flow/cts.tcl``) from
R16's flow. It was made in the project's checkout at 8 threads, in a build
folder that held R16's stages, so that ``make final THREADS=8`` began at the
tree stage, whose input had changed, and ran every later stage again.

Causes in R16 and the change
----------------------------

R16's sign-off (``runs/r16_rebuild.rst``) left one sign-off class open, and
the own clock report, read on sign-off's extraction, missed two more limits:

- Clock slew at TT: 89.3 ps on ``u_ingress.log_end[3]``. The tree stage hangs
  the 48 ``log_end`` registers on leaf buffers of their own, to launch them
  30 ps ahead of the mean. It sorted them by x and dealt them out in groups
  of 12. R16's placement put ``log_end[3]`` at (226.1, 67.4) um, 32.4 um east and
  7.0 um north of the nearest register of its group (``log_end[4]``), whose
  others lay between x = 165 and 194 um. Its buffer stood at the group's centre, (181.3,
  51.0) um, about 61 um of Manhattan distance from the pin. Read in R16's
  final database (run by hand with a short odb query).
- cfg_clk balance: 18.1 ps after core_clk's mean at SS, against 15 (TT +6.5,
  FF -2.6). The tree stage aimed cfg_clk 8 ps late at SS, for R06's reading
  at FF. On R16's tree the own clock report read +12.3, +0.2 and -9.0 ps on
  the placement estimate, so the extraction came about 6 ps later at every
  corner.
- Log bank 2's lead: 75.3 ps at SS against 60 +- 15. Its macro clock buffer
  hangs 72.9 um from the tap that drives it, and the placement estimate read
  its lead at 45.1 ps. The macros hung within 37 um of their taps agreed
  within 9 ps between estimate and extraction.

Commit d4d0eaf changed three things in the tree stage, and commit e7439c0
took one of them back:

- The ``log_end`` groups are made by distance in both coordinates. The
  westmost register left seeds a group, which takes the nearest registers
  left, at most 12 and none more than 15 um (Manhattan) from the seed. A
  register with none in reach gets its own buffer.
- cfg_clk is aimed at core_clk's mean at SS (``cfg_late`` 0 in place of 8),
  which should put the extraction near +10 ps at SS and -10 ps at FF.
- Macros searched taps within 60 um, in place of 120. The first tree with
  that rule left two macro clock buffers 102 and 155 ps late on the
  estimate after the rounds of hanging, and the early taps that then came
  in hung 110 to 115 um from them. So the stage was stopped, and e7439c0
  gave macros their reach of 120 um again. Launch buffers search within
  60 um (R16: 120), since each hangs beside its registers.

Tree and global route
---------------------

The tree stage made seven ``log_end`` groups: three of 12, one of 5, one of 4
and two single registers, with no register more than 9.0 um from its buffer
(R16: about 61 um). cfg_clk took 12 balance buffers, one of them LVT, and its
mean at SS came within 0.2 ps of core_clk's.

The own clock report on the tree (``make clock-report``'s script on
``4_1_tree.odb``, placement estimate): insertion of core_clk 331.7 ps mean at
SS, port skew 23.7 ps at SS and 29.0 ps at FF against 47.1, worst clock pin
57.7 ps at TT (the same ICG pin as in R16), cfg_clk +4.6 ps at SS, -10.9 at FF
and -4.1 at TT from core_clk's mean, and every macro's lead within 60 +- 15
ps at SS. Log bank 2 again hangs 72.9 um from its driver, lead 45.4 ps:
CLOCK REPORT PASS.

====== ========================= ========= ======== ==================================
Stage  Figures (func)            Setup SS  Hold FF  Hold buffers (``hold_buffers.tcl``)
====== ========================= ========= ======== ==================================
cts    placement estimate        -3.2 ps   +8.3 ps  1,696 (R16: 1,696)
grt    global-route parasitics   -5.3 ps   +10.1 ps 2,016: 154 shift, 1,861 functional,
                                                    1 both, 1,702 on input paths
                                                    (R16: 2,208)
====== ========================= ========= ======== ==================================

R16 read -1.7 and +0.5 ps of setup at the same stages. The worst setup path at
global route is again an ack input into a lane's ``port_seq`` through one
HB4xp67 hold cell (``ack4_data[26]``, 272.5 ps in the cell at SS), the class
that R16's ECO moves to LVT. Global route ended with no overflow on any layer
(703,280 um).

Detailed route
--------------

Detailed routing at 8 threads ended with 0 violations after 2 h 11 min
(16 h 0 min of CPU), 29.3 GB at its peak, with 604,006 um of wire and
710,990 vias (R16: 2 h 17 min, 604,850 um). Its first pass left 24,728
violations (R16: 26,547).

ECO
---

======================== ================== ==========================
ECO step, on the route's before              after
extracted wires (func)
======================== ================== ==========================
vt (SS)                  -29.0, -194.3 ps   -18.6, -142.8 ps, 16 swaps
hold cells (SS)          -18.6 ps           16 hold cells to LVT, 0 kept
vt-hold (FF hold)        -6.2, -17.2 ps     +0.9 ps, 3 cells slower
after both               setup +1.4 ps, hold +0.9 ps, 35 swaps
======================== ================== ==========================

The setup misses were again the ack inputs through HB4xp67 cells, as in
R16. The 35 swaps were carried onto the routed database by odb, with every
net's wires kept (SLVT 24.9% of 65,016 cells). ``make final`` ended 3 h 6 min
after the tree stage began.

The own clock report on the route's extraction
----------------------------------------------

Before sign-off, the own clock report was run by hand on the routed database
(``5_2_route.odb``) with the ECO stage's extraction (``eco/route.spef``, the
same OpenRCX rules as sign-off's) read at every corner:

- The ``log_end`` registers are gone from the worst clock pins.
- cfg_clk: +10.0 ps at SS, -5.0 at FF and +1.8 at TT from core_clk's mean,
  within 15 (R16 on sign-off's extraction: +18.1, -2.6, +6.5).
- Port skew 42.7 ps at SS against 47.1.
- Worst clock pin: 60.6 ps at TT on
  ``u_catchup.g_entry[0].u_entry_gate.u_icg/CLK``, against 60. The tree
  builder's leaf buffer ``clkbuf_leaf_3_core_clk_root_net`` (BUFx8, at
  (167, 51) um) drives this clock gate at (232, 46) um and lane 2's port
  gate at (214, 36) um, 69 and 62 um away, with 18.7 fF of wire. The tree
  builder put the catchup gate there, and the tree stage left it, since its
  registers lay within 15 ps of the mean (+4.9 ps). The tree stage then hung
  lane 2's gate on the same net, 27.7 um from its nearest point, which is
  the catchup gate's own pin: a tap's points are all its pins, so a gate
  measures its wire to the nearest sink and not to the driver. Both trees
  read this pin at 57.7 ps on the placement estimate.
- Macro leads at SS: log bank 2 at 82.5 ps (its buffer again 72.9 um from
  its driver) and header bank 1 at 44.4 ps, against 60 +- 15. The other six
  lie between 50.4 and 65.9 ps.

On sign-off's own extraction (below), the same report read the same figures
to the tenth of a ps.

Sign-off
--------

Before the whole run, sign-off's clocks check ran alone on the final
database (``signoff run signoff/rlu.toml --only clocks -j 8`` with a folder of
its own, 1,644 s):

::

    FAIL  clocks       16 of 17 items passed, 1644 s
            fail pending/slew/*: nothing fails under the pending row rlu:clocks:slew/*: remove the row

Sign-off's clock slew item judges the 6,724 register clock pins (worst
37.6 ps at TT, ``u_axil.request_wdata[2]``), not a clock gate's clock pin,
so the 60.6 ps of the own report is not its item. Commit 7b432b5 removed
the row. A ``make signoff`` started at 73ef131, which still held it, was
stopped during its sign-off run, and ``make signoff THREADS=8`` then ran at
7b432b5 with the lock compared and ``--record``:

::

    PASS  clocks       16 of 16 items passed, 1746 s
    SIGNOFF PASS rlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ============== ==================== =========
Sign-off figure          Limit          R17 (7b432b5)        R16
======================== ============== ==================== =========
Setup, func, SS          0 ps slack     +6.3 ps              +0.8 ps
Setup, func, TT          0 ps slack     +105.7 ps            +96.1 ps
Output setup, SS         0 ps slack     +83.7 ps             met
Hold, FF                 0 ps slack     +0.9 ps              +0.6 ps
Hold, SS                 0 ps slack     +21.2 ps             +14.8 ps
Data slew, SS            320 ps         285.2 ps             passed
Clock slew, TT           60 ps          37.6 ps              89.3 ps
Port skew, SS            47.1 ps        42.7 ps              35.2 ps
Static IR                2%             1.22% VSS, 0.97% VDD 1.14%
Power                    -              88.2 mW              88.1 mW
Cells placed             -              65,016               65,193
Wire                     -              604,006 um           604,850 um
======================== ============== ==================== =========

The worst setup path at SS runs from ``ack3_data[16]`` into lane 3's
``port_seq[16]``, and the worst hold path at FF from ``port_data[135]`` to
``beat_data[135]`` in the ingress.

Own checks, from the same ``make signoff``: floorplan pass (51.4% of the L,
SLVT 24.9% of 65,016 cells), scan shift pass (8 chains, 6,724 flops, 216 s),
reset X check pass on the RTL and the final netlist, WNS correlation pass
(-5.3 ps at global route against +6.3 ps at sign-off, 11.6 ps apart across
the ECO's 35 swaps), RC correlation FAIL at 40.4% of 7,686 nets within 10%
(listed). ``make signoff`` therefore ends with status 1. The own clock
report on sign-off's extraction (run by hand after ``make signoff``) fails the
three limits given above, which stand in ``signoff/pending``.

With the release bars, ``signoff run signoff/rlu.toml --release -j 12`` ran at
commit 5034004 on the same database, in a folder of its own and without
``--record`` (1,582 s for its longest check):

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: a tree that measures a hung gate's wire to its tap's driver, or that
corrects long clock wires for the estimate's error.
