R18: the RTL with four fault mends, rebuilt from an empty build folder
=====================================================================

R18 is the RTL of commit 637a804 through the flow of R17 (commit e7439c0,
unchanged since), built by ``make final THREADS=8`` from an empty build folder
in the project's checkout, then ``make views`` and ``make signoff THREADS=8``.
R17's database no longer matched the RTL, and this machine held no build
folder, so every stage ran.

The RTL change
--------------

Four faults were seen at the ports. The bench's tests for them (commit
ca6527f) fail on the RTL of 24a2c3f and pass on 637a804:

======================================= ===================================== ==============================================
Fault                                   Cause                                 Mend
======================================= ===================================== ==============================================
The base stood still while a valid gap  Each park skipped the base update of  Lanes park only in the first cycle of the
request came every four cycles, so      its four-cycle window                 window; parked lanes' offsets join the
ingress stalled with the log full                                             minimum tree's last stage (``rlu_quorum``)
Commits left beyond the commit point    A header read under the old point was Release only below the current commit point
after QUORUM rose or a replica was      released from its slot later          with ``commit_open`` (``rlu_commit``)
disabled
A stop or disable did not end a context The stop was sampled only when the    ``lock_stop`` keeps it; such a context leaves
whose record was half read              second beat was read, after           the base; a record starts only with room for
                                        ``rtx_ready`` came back               both beats, in a queue of five (``rlu_catchup``)
An access held across a core reset was  The held flags were cleared by the    Only parts taken after the core's last cycle in
performed after it                      cfg reset alone                       reset are performed (``rlu_axil``)
======================================= ===================================== ==============================================

The first mend of the base (a1bac7b) let lanes park in the window's first two
cycles and kept the late offsets in a register through a chain of six
compares. The placement repair of the first attempt of R18 read:

::

    0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -719.751 | -361386.6 | -465027.6 | 1988 | u_quorum.late_low\[2\]$_SDFFE_PP1N_/D

That attempt was stopped. With one park cycle (84cf4b4), the synthesized
netlist without wires left 68 ps of setup slack into ``lowest`` at SS, so
637a804 compares the parked offsets in pairs in the cycle after the park, as
the tree's first stage does. On that netlist the same endpoints kept 240 ps,
and the worst endpoint of the design was an ack input (+27.8 ps, no wires).

Synthesis gave 54,530 cells (R17's netlist: 52,946), 7,026 flops with the
queue's fifth entry, and 9.8% SLVT.

Stages up to global route
-------------------------

====== ========================= ========= ======== ==================================
Stage  Figures (func)            Setup SS  Hold FF  Hold buffers (``hold_buffers.tcl``)
====== ========================= ========= ======== ==================================
place  placement estimate        +0.1 ps   not run  R17: +3.9 ps (R16's placement)
cts    placement estimate        +0.9 ps   -9.7 ps  not counted
grt    global-route parasitics   +0.9 ps   -0.4 ps  2,270: 164 shift, 2,103 functional,
                                                    3 both, 1,952 on input paths
                                                    (R17: 2,016)
====== ========================= ========= ======== ==================================

The own clock report on the tree (placement estimate) passed: cfg_clk within
14.4 ps of core_clk's mean, every macro's lead within 60 +- 15 ps at SS (log
bank 0 at 53.1 ps, its branch driver 66.4 um away), worst clock pin 52.5 ps
at TT on lane 2's port gate.

At global route the only hold miss at FF is ``ack1_data[3]`` into lane 1's
``port_seq[3]`` (-0.4 ps). The hold repair left it (RSZ-0064), since setup
binds on the same path: the lane's port registers sit behind their clock
gate about 35 ps after the mean arrival to which the input budgets count.
The next hold paths at FF read +10.5 ps. Global route ended with no overflow
on any layer (732,973 um).

Detailed route
--------------

Detailed routing at 8 threads ended with 0 violations after 1 h 6 min
(8 h 12 min of CPU), 29.9 GB at its peak, with 624,499 um of wire and
729,286 vias (R17: 2 h 11 min, 604,006 um). Its first pass left 21,605
violations (R17: 24,728).

ECO
---

======================== ================== ==========================
ECO step, on the route's before              after
extracted wires (func)
======================== ================== ==========================
vt (SS)                  -31.4 ps, 1 path   -31.4 ps, 10 swaps
hold cells (SS)          -32.7 ps           2 hold cells to LVT, 0 kept
vt-hold (FF hold)        -18.2 ps           -10.5 ps, 2 cells slower
after both               setup +7.9 ps, hold -10.5 ps, 13 swaps
======================== ================== ==========================

The setup miss was again an ack input through an HB4xp67 hold cell. The hold
miss left is the path that global route left at -0.4 ps:

::

    0.0  195.6   input external delay   (mean arrival reference at FF)
   19.9  219.0 v input22221/Y (BUFx2_ASAP7_75t_R)
   18.1  237.1 v u_ack.g_lane[1].u_lane.port_seq[3]$_DFF_P_/D
         239.7 ^ u_ack.g_lane[1].u_lane.port_seq[3]$_DFF_P_/CLK
  -10.5          slack (VIOLATED)

The vt-hold step moved the input buffer from SLVT to RVT in two rounds.
Swaps that keep the wires were tried by hand on the same database and
extraction:

================================= ============ =========================
Swap                              Hold at FF   Worst setup at SS
================================= ============ =========================
none (ECO result)                 -10.5 ps     +7.9 ps
capturing flop SDFHx1 L to R      -5.7 ps      +7.9 ps
capturing flop SDFHx1 L to SL     -16.3 ps     +7.9 ps
input buffer to HB2xp67 (R)       +26.8 ps     -37.3 ps (its compare loads)
input buffer to HB3xp67 (R)       +38.7 ps     -56.9 ps
================================= ============ =========================

So the miss needs a delay cell on the flop's branch alone, where setup
leaves 281.7 ps. Commit e28cb66 added that stage (``flow/eco_hold_cells.tcl``):
it chose an HB3xp67 (+9.7 ps of hold, 218.7 ps of setup on estimates) and
routed its two nets incrementally. The router took pin access and its first
pass over the whole die again (30 GB), stopped once on DRT-1231 at a pin that
no edit touched (``u_regs.record_count[12]`` SE), and in its second attempt
held 246 to 249 metal spacing violations on M1 and M2 through three
iterations, which did not fall. It was stopped after 50 minutes, and commit
094254c took the stage out of the main line (``make eco-hold``). Where the
violations lie was not read.
