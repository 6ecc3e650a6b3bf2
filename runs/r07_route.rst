R07: the tree of commit bf6c969 through routing
===============================================

R07 runs the flow of commit 739353b, whose clock tree is the one of commit
bf6c969, on R06's placement (same netlist, outline and power grid) through
global and detailed routing. Every stage ran in the project's checkout with
8 threads.

Clock tree
----------

The tree hangs the ack lane gates 5 ps ahead of their lanes' free registers,
moves late register branches and far macros onto earlier taps, and gives the
macros buffers beside their pins. ``scripts/clock_report.tcl`` on the tree
database (placement parasitics)::

    insertion core_clk SS  mean  330.3  min  277.6  max  354.2 ps  (6465 registers)
    port skew core_clk SS   -28.1 ps against the mean at u_ack.g_lane[2].u_lane.port_bits[1]$_DFF_P_/CLK, limit 47.1 (1809 port registers)
    balance   cfg_clk FF   -18.0 ps from core_clk's mean, limit 15.0
    MISS macro u_log.u_hdr_bank0.u_macro/clk SS: lead 81.8 ps, planned 60.0 +- 15.0
    CLOCK REPORT FAIL: 2 limits missed

Port skew (28.1 ps against 47.1) and clock slew pass. The two misses are
fixed in the tree of R08 (see below), which was not run through routing.

Repair after the tree and global route
--------------------------------------

======================================= ============ ============ ============
Stage (flow at 739353b)                 Setup WNS    Setup TNS    Hold WNS
======================================= ============ ============ ============
tree, scan chains stitched again        -103.2 ps    --           not repaired
setup repair at SS (placement RC)       -50.5 ps     -10,095 ps   --
hold repair at SS and FF                -53.9 ps     -11,092 ps   +14.3 ps
global route, before repair             -134.5 ps    -43,605 ps   --
setup repair at SS (global-route RC)    -131.9 ps    -35,070 ps   --
hold repair at SS and FF                -131.9 ps    -35,070 ps   +9.8 ps (FF)
======================================= ============ ============ ============

The database after global route has 64,585 cells, 2,915 hold buffers (240 on
scan shift hops, ``scripts/hold_buffers.tcl``), 51.0% of the L placed and
52.6% expected when routed, SLVT at 23.8%, and no overflow. No pin misses
its slew limit. Catch-up entry 2's gated clock net, which reached 439 ps in
R06, is within its limit with this tree.

Two findings decide the next run.

The placement estimate is far too kind. The same netlist reads -53.9 ps with
placement parasitics and -134.5 ps once globally routed, so the repair after
the tree worked against the wrong figures. The setup repair at global route
reported -101.9 ps on its own estimate of the nets it changed, and -131.9 ps
after those nets were routed again. Timing the global-route database with
the placement estimate and its wire RC scaled by a factor gave::

    CAL global route                 WNS   -131.9 TNS   -35069.6 failing   410
    CAL placement k=1.0              WNS    -61.0 TNS    -9250.0 failing   383
    CAL placement k=1.15             WNS    -99.1 TNS   -21932.2 failing   475
    CAL placement k=1.3              WNS   -139.2 TNS   -39546.7 failing   682

So the Steiner estimate needs its wire RC scaled by about 1.25 to match the
global router's detours and vias.

All the failing endpoints share one launch. Of the 410 endpoints that fail
at global route, every one but four starts at ``u_ingress.log_end`` (49
registers), and they end on the six ack lanes' frontier and job registers
and on the bitmap's valid and full flags. The path is about 40 cells deep,
through the lanes' distance check, and ``log_end`` is clocked late::

    mean core_clk SS 349.7
    -131.9 launch 374.2 capture 357.9  u_ingress.log_end[33] -> u_ack.g_lane[2].u_lane.frontier[19]
     -93.5 launch 340.1 capture 350.3  u_ack.g_lane[4].u_lane.port_seq[21] -> u_bitmap.full_flags[4][5]
    log_end regs 49 arrival mean 358.1 min 345.2 max 374.2

The second class, lane ``port_seq`` to the bitmap's flags, has no adverse
skew and misses by 93.5 ps on logic depth alone.

Detailed routing
----------------

``flow/drt.tcl`` routed the global-route database on 8 threads in 1 h 49
min, with a peak of 29.8 GB. Its violations went from 19,772 after the first
pass to 3,331, 2,581, 107 and 0, and the antenna check found nothing (the
kit's LEF has no antenna rules). The route has 591,301 um of wire and 679,397
vias.

Sign-off
--------

``make signoff`` ran at commit b2ad062 on the stage databases above, which
the stage runner kept because their inputs were unchanged. The build folder
was not emptied first, so this is not a run from a clean build, though every
stage's inputs match the commit. The lock was compared.

=============================== ================================ ==========
Item                            R07                              R05
=============================== ================================ ==========
setup, func at SS               -116.6 ps, 416 endpoints         -180.3 ps
setup, func at TT               +87.5 ps                         -20.7 ps
output setup at SS              -12.8 ps, 2 of 709 endpoints     -36.1 ps
hold at FF                      -1.0 ps, 3 endpoints             -8.8 ps
data slew at SS                 2 pins at 324.5 ps (limit 320)   111 pins
clock slew at TT                69.0 ps, 1 pin (limit 60)        126.0 ps
port skew                       37.9 ps (limit 47.1)             60.8 ps
static IR, VDD and VSS          0.96% and 1.67% at 88.6 mW       3.16%
die area                        48,890 um2 (goal 48,700-49,000)  46,080
DRC, LVS, routing, gate-level   pass                             pass
=============================== ================================ ==========

The worst setup path is ``u_ingress.log_end[33]`` to
``u_ack.g_lane[2].u_lane.frontier[17]``, the class found at global route.
The three hold misses run from ``u_reset_tree.core_reset_trunk`` to
``u_axil.axil_wready`` and its neighbours, and the output misses are
``live_data[195]`` and one more live bit, whose registers sit far from their
pins. The clock slew miss is one flop of catch-up entry 2, whose leaf buffers
hang 60 to 78 um from their branch buffer. Every one of them is listed in
``signoff/pending``.

The own checks on the routed database: the floorplan check passes (51.0% of
the L routed, SLVT 23.8%), the scan shift passes on all 8 chains and 6,568
flops, and the reset X check passes on the RTL and the final netlist. The
RC correlation, the first test of the fitted set-up on a run it was not
fitted to, gives a median ratio of 1.015 and 40.5% of 6,943 nets within 10%,
so it fails its 90% as on R05. The WNS correlation passes: global route read
-131.9 ps and sign-off -116.6 ps, 15.3 ps apart (``doc/correlation.rst``).

``make views`` built every view from R07's final database and read each
back. The SS and FF models time the block at -116.6 ps of setup at SS and
-1.0 ps of hold at FF, as sign-off does.

ECO stage
---------

``flow/eco.tcl`` was run on R07's routed database in a build folder of its
own. Its report, on the routed wires extracted with the kit's rules, began
where sign-off ended (-116.6 ps at SS, hold -2.7 ps at FF). The setup step
then gave::

    all  setup WNS    -83.6 ps, TNS   -23429.3 ps
    ECO setup: 758 cells resized (737 of them flavour swaps), 39 inserted, 1 removed, 236 nets to route again

These are the resizer's figures before routing. The incremental detailed
route took 7 min 46 s for pin access and then routed the whole die again. Its
first pass had reached 70% with 1,775 violations after 24 minutes and 27.9
GB. It was stopped there, because with the sign-off run beside it the
machine had 6 GB left and it would not have ended before the session did. So
no ECO database exists yet, the hold step has not run on R07, and final
still takes the routed database. The stage's route costs as much as a full
route. The next try should route only the changed nets in a session of
their own, as the closing notes of the sign-off tool describe, or run alone.

R08: fixes judged at global route
---------------------------------

R08 carries three changes, each aimed at a cause above, and was judged at
global route only. Its flow is commit b8fb6c7, and its stages ran in their
own checkout and build folder with 4 threads.

- ``PLACEMENT_DETOUR`` of 1.25 on the placement estimate's signal wire RC
  (``flow/tech/gen_setup.py``), from the calibration above.
- The clock tree clocks ``u_ingress.log_end`` 30 ps ahead of the mean from a
  leaf buffer of its own. Its paths in come from itself and the record
  handshake, and the port skew limit allows 47.1 ps.
- The tree's two misses. A macro clocked more than 8 ps early gets a small
  clock buffer ahead of its own. The cfg_clk chain is aimed 8 ps late at SS
  and trimmed by swapping buffers from SLVT to LVT, since a whole buffer is
  about 20 ps at SS.

The clock report passes on R08's tree (cfg_clk +13.5, -2.9 and +3.7 ps from
core_clk at SS, FF and TT, every macro lead within 60 +- 15 ps), and
``log_end`` lands 1.8 ps from its target. The macro and cfg_clk fixes alone, tried first on
R06's placement, passed as well (cfg_clk +13.3, -14.2 and -2.8 ps).

=============================== ================= =================
Stage                           R07               R08
=============================== ================= =================
placement, ideal clocks         -26.9 ps (R06)    -71.9 ps [1]
after the tree and setup repair -50.5 ps          -102.5 ps [1]
global route, before repair     -134.5 ps         -115.3 ps
global route, after all repair  -131.9 ps         -94.5 ps
TNS at global route             -35,070 ps        -32,518 ps
hold at FF, global route        +9.8 ps           +6.0 ps
hold buffers                    2,915             2,457
cells, placed share of the L    64,585, 51.0%     66,191, 51.4%
SLVT share                      23.8%             24.6%
=============================== ================= =================

[1] With the scaled placement estimate, which now reads close to global
route, so these figures are not comparable with R07's.

The placement estimate now predicts global route within about 10 ps at the
tree stage, and global route gains 37.4 ps. What is left at global route,
classified by the same script::

    162  -94.5  u_ack.g_lane -> u_ack.g_lane[*].u_lane.frontier
      8  -87.0  u_ack.g_lane -> u_bitmap.valid_flags[3]
    126  -81.5  u_ingress.log_end -> u_ack.g_lane[*].u_lane.frontier

So the lanes' own ``port_seq`` to ``frontier`` logic (the distance check)
and the lanes' paths into the bitmap flags now lead, at 9 to 10% of the
period. They miss on logic depth with no adverse skew, and a miss over 5%
of the period is the reason for an RTL change after freeze. A stage
on the bitmap path would break the 12-cycle latency limit, which it meets
exactly, so the change must precompute the distance check from the next
state of its registers rather than add a cycle. R08 was not routed.

Not checked
-----------

CI with R08's set-up merged passed from a clean clone with an empty HOME in
25.8 minutes, of which global placement took 14.7, against 18.7 minutes for
the last landing before it. The scaled estimate makes the timing-driven
placement's repair add 11.6% of cell area in buffers.

The ECO database, hold repair on R07's routed database, and R08 past global
route. The build folder was not emptied before the sign-off run. The
placement estimate's factor of 1.25 is fitted on R07 alone.
