R11: port registers beside their pins, and the log_end leaves split
===================================================================

R11 takes the RTL of R10 (commit 72dbb68) through the flow of commit
bb05161, at 8 threads from an empty build folder. It changes two things in
the flow, each at the cause that R09 and R10 showed.

The retransmit output register
------------------------------

R10's worst path at global route ran from the ``rtx_ready`` pin into the
retransmit output register, which ``rtx_ready`` enables 470 ps into the
cycle::

    Startpoint: rtx_ready (input port clocked by core_clk)
    Endpoint: u_catchup.rtx_data[217]$_DFFE_PP_
      900.4 ^ rtx_ready (in)
      964.0 ^ wire26882/Y (BUFx12f_ASAP7_75t_SL)
      ...   eight buffers, then AOI221 into the flop's D
     1281.6   data arrival time
      -71.7   slack (VIOLATED)

The logic on the path is three gates. The rest was wire, because the placer
had put the 261 flops of the register beside the retransmit queue that feeds
them, 110 to 200 um west of their pins (x from 47.6 to 134.2 um, pins at
x = 247). The ingress ready register sat 127 um from its pin in the same way
(``in_tvalid`` to ``in_tready``, -28.6 ps).

The placement stage now sets these registers down in the rows nearest their
pins, in four columns from the core's edge, and holds them fixed through
global placement, so that the enables and buffers gather round them and only
their full-cycle inputs from the queue cross the die. Global placement's own
regions were tried first and failed: the placer counts every fixed cell of
the die into a region's area, sets a negative target density and diverges
(GPL-0302, then GPL-0304 at the first iteration).

In R11 the retransmit flops lie within x = 232.7 to 241.9 um after global
placement, and neither ``rtx_ready`` nor ``in_tvalid`` has a failing path at
global route.

The log_end leaf
----------------

R09's sign-off found 65.6 ps of clock slew at TT on 17 pins against 60. They
were the ``u_ingress.log_end`` registers, which R08's tree hangs on one leaf
buffer of their own to clock them 30 ps early. R10 placed those 48 registers
over about 80 by 40 um. The tree stage now sorts them by x and deals them out
to buffers of at most 12 registers, each at its group's centre and each hung
like the single buffer before. All four buffers came within 12 ps of their
target.

Results
-------

================================= ================== ==================
Stage, setup at SS (hold at FF)   R10 (flow 969aa7b) R11 (flow bb05161)
================================= ================== ==================
place, WNS and TNS                -37.1, -4,662 ps   -45.7, -14,258 ps
tree and repair, WNS (hold)       -52.0 (+14.9)      -75.9 (+14.5)
global route, WNS (hold)          -71.7 (+10.0)      -52.2 (+10.2)
global route, TNS                 -28,829 ps         -12,287 ps
cells after global route          68,125             68,132
hold buffers (on shift hops)      2,082 (228)        1,939 (180)
utilization of the L, SLVT        52.2%, 25.1%       52.0%, 24.3%
overflow                          0                  0
threads                           4                  8
================================= ================== ==================

Placement and the tree read worse than R10's, on the ack lanes' paths from
``u_ingress.log_end`` to ``frontier``, and the repair at global route took
them back further than R10's did. R10 ran at 4 threads and R11 at 8, so
their placements differ beyond the two changes. The classes at global route
(worst slack in ps, with the path's cells)::

    u_ingress.log_end -> lane frontier               -52.2   46 cells
    ack pins -> lane frontier_block_terms            -47.5    9 to 14
    lane -> bitmap full and valid flags              -37.6   50
    ackN_valid -> lane end_block                     -37.2   16
    u_quorum.gap_window -> ack2_ready, ack0_ready    -14.1   combinational to the pin
    scan_out[6]                                       -2.2

The last but one is new. ``ackN_ready`` is combinational from the lane's
registers and from ``u_quorum.gap_window``, one register far inside that
feeds all six lanes, and R09 had passed it by 2.4 ps after the ECO.

Detailed route and ECO
----------------------

Detailed routing ended with 0 violations after 2 h 13 min at 8 threads,
30.5 GB at its peak, with 620,600 um of wire and 730,508 vias.

The first ECO run stopped on its own footprint check::

    [ERROR FLW-0118] ECO vt: hold30280 went from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL

The flavour swap had taken a plain buffer of another size for a hold cell,
whose faster flavours are barred. Hold cells are now kept out of the swap
(commit c7ff39b), and the ECO ran again:

======================== ================== ==================
ECO step, on the route's  before             after
extracted wires
======================== ================== ==================
vt (SS)                  -56.6, -6,174 ps   -34.8, -1,862 ps
vt-hold (FF hold)        -15.4 ps           -3.6 ps
======================== ================== ==================

It made 805 swaps for setup and 9 for hold, and SLVT stands at 25.4%.

Sign-off
--------

The whole ``signoff`` configuration ran in the project's checkout at commit
9e11911 (RTL of 72dbb68, flow of bb05161 with the ECO fix), with the lock
compared and ``--record``. The flow's stages and the own checks ran in a
copy of that commit, and the pieces of ``make signoff`` ran side by side
rather than as the one target.

Setup at SS misses by 50.5 ps on 234 of 14,623 endpoints (TNS -2.36 ns),
worst from ``ack2_data[35]`` into the lane's port register ``port_seq``, a
three-cell path across 88 um. The ECO's own extraction had read -34.8 ps.
Port skew at SS fails at 57.2 ps against 47.1, on 32 of 1,895 port
registers of the ingress (``u_ingress.port_data[135]`` clocked 57 ps after
the mean), while TT and FF pass at 44.1 and 36.9 ps. The own clock report on
R11's global-route database read at most 34.7 ps at SS, so the west strip's
clock grew late in routing. R09 passed at 42.1 ps. The cause was not traced
in this run.

============================ ============= ======================================
Item                         R09           R11
============================ ============= ======================================
Setup at SS, WNS and TNS     -72.1, -17.3  -50.5 ps, -2.36 ns, 234 endpoints
Output setup at SS           +2.4 ps       +7.2 ps (``ack2_ready``)
Setup at TT                  +94.7 ps      +94.4 ps
Hold at SS and FF            +8.5, +1.6    +13.3, +2.4 ps
Data slew at SS              290.9 ps      303.4 ps
Clock slew at TT             65.6 ps       45.2 ps
Port skew at SS              42.1 ps       57.2 ps (fails)
Static IR, VDD and VSS       0.96, 1.84%   0.97%, 1.43% at 88.2 mW
DRC, LVS, routing, gate-level pass         pass
Mutants                      29 of 30      29 of 30, 19 of 20
============================ ============= ======================================

The verdict is SIGNOFF FAIL, with 26 checks passed, slack open under its
row, and clocks failed on port skew, which had no row. The row was added
after the run. ``runs/signoff.csv`` holds this run's figures.

Own checks on the same database: the floorplan check passes (52.0% of the L,
SLVT 25.4%), the scan shift passes through all 8 chains, the reset X check
passes on the RTL and the netlist, and the views were built and all 9
readbacks pass. WNS correlation passes, with global route at -52.2 ps and
sign-off at -50.5 ps, although the ECO's swaps lie between them. RC
correlation fails as listed, with 39.9% of 8,022 nets within 10%.

Port skew, traced after the run
-------------------------------

The own clock report (``scripts/clock_report.tcl``) was run again on R11's
databases at SS. It reads sign-off's SPEF when ``RLU_CHECK_SPEF`` names its
parasitics folder:

==================================== ==================== ==========
Database                             parasitics           port skew
==================================== ==================== ==========
global route (``5_1_grt.odb``)       placement estimate   34.7 ps
detailed route (``5_2_route.odb``)   placement estimate   34.7 ps
after the ECO (``5_4_eco.odb``)      placement estimate   104.7 ps
final (``6_final.odb``)              sign-off's SPEF      57.2 ps
==================================== ==================== ==========

On the extraction the report gives sign-off's figures at all three corners
(57.2, 44.1 and 36.9 ps, slew 45.2 ps). Routing left the tree as it was;
the ECO changed it. Of the 814 flavour swaps, seven were clock buffers on
the branch of the west strip, from ``clkbuf_leaf_7_core_clk_root_net``
through ``core_clk_west`` to ``clkbuf_leaf_13_core_clk_west_net``, all made
slower (SLVT to RVT) by the hold step. The hold misses it mended are
launched by the ingress port registers on that branch and captured one
inverter later by ``u_ingress.beat_data`` on a branch about 68 ps later at
FF (-15.4 ps on ``beat_data[143]``, already on the routed database before
the setup swaps). The hold step had taken every cell of the path, the
launch clock's included.

The ECO now keeps every cell that drives a clock net out of both swaps, and
the hold step may slow the launching flop instead (commit f1187b5). On
R11's database after the setup swaps, the new hold step leaves -8.3 ps in
its own view (five swaps), against -3.6 ps with the clock swaps and -15.4
ps before; the ECO's view read 6 ps below sign-off's hold at FF in this run.

Not checked
-----------

- The sign-off run with the new pending row was not repeated.
- R11 was not taken through the changed ECO, so its sign-off figures stand
  as they are above.
