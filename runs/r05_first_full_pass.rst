R05: first full pass to GDS and a whole sign-off run
====================================================

R05 takes the placed database of R04 through the clock trees, global and
detailed routing, fill and GDS, and runs ``signoff`` on all of it. Its purpose
is to show every class of violation while the design can still change, so
setup was not repaired after the tree. The flow scripts are those of commit
e9d8e5c. Synthesis, floorplan and placement ran at 6cbd523. The correction of
the ``scan_en`` multicycle for cfg_clk registers (4a4c490) came after them,
and they were not run again: synthesis takes only the clock period and port
loads from that file, and placement repairs setup alone, where both versions
leave those paths tens of nanoseconds of slack. A clean ``make signoff`` runs
them again.

Clock trees
-----------

The tree builder made one tree for each clock from the south edge, with
BUFx12 and BUFx8 clock buffers and estimates on M5. Each macro clock pin was
then hung on a buffer of its own, fed from a free branch of core_clk chosen
by arrival and distance, and cfg_clk got a chain of 12 BUFx4 at its root::

    mean arrival core_clk SS 364.8 ps
    mean arrival cfg_clk SS 374.9 ps
    macro clock u_log.u_log_bank3.u_macro/clk SS 222.4 ps
    macro clock u_ack_bitmap.u_macro/wclk SS 304.3 ps

cfg_clk lies 10 ps behind core_clk, inside the 30 ps allowed. The macros are
clocked 60 to 142 ps ahead of the flops' mean at SS, more than the 60 ps
planned. The choice of branch was made again three times from the measured
delay through the own buffer, and because that delay follows the wire to the
chosen branch, the log banks ended on branches up to 177 um away. Their hold
needs no buffer chains, but the write paths into the log banks lose up to
80 ps more than planned.

With the tree, about 800 endpoints missed setup by up to 54 ps (placed, ideal
clocks: -1.8 ps). Most are port paths, which lose the 5% derates on 365 ps of
insertion delay, and paths near the retransmit queue, whose gated branches
arrive up to 64 ps after the mean because each ICGx1 drives a BUFx16 with a
175 ps slew. Setup repair with both corners loaded printed no progress line
in 20 minutes, also on the worst endpoint alone, so this pass repaired hold
only. A trial of setup repair with the slow corner alone, from the same tree
database, took the WNS from -53.8 ps to -20.2 ps and the TNS from -9.3 ns to
-3.9 ns in 30 minutes and was stopped there.

Hold repair after the tree inserted 12,150 buffers (4.3% of area) against
4,009 endpoints, worst -130.9 ps at FF, most of them scan shift paths from
one flop's output to the next one's scan input across branches of unequal
arrival.

Global routing
--------------

Global routing on M2 to M7 with a quarter of each layer's tracks held back
had no overflow::

    M2   32.54%   M3   32.86%   M4   26.28%   M5   15.48%   M6   24.79%   M7   1.47%
    Total wirelength: 696618 um

Hold repair on global-route parasitics added 1,290 buffers. The report then
reads, for the func mode (``scan_en`` at 0)::

    worst slack max -127.3     (setup at SS)
    worst slack min 10.1       (hold at FF)

Detailed routing
----------------

Detailed routing on 12 threads took 1 h 21 min and 28.6 GB at its peak. The
first pass left 22,409 violations, and the router's own iterations cleared
them::

    [INFO DRT-0199]   Number of violations = 22409.
    [INFO DRT-0199]   Number of violations = 4661.
    [INFO DRT-0199]   Number of violations = 3681.
    [INFO DRT-0199]   Number of violations = 293.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 609931 um.
    Total number of vias = 757951.

Fill placed 35,867 filler and 64,072 decap cells, so that every row is full, and the GDS was
streamed and checked against the DEF (178,541 instances, the via cuts of
every layer equal). The SRAM macros are black boxes in it, since the kit has
no layout for them.

Sign-off
--------

``signoff run signoff/rlu.toml`` ran every group on the routed database and
GDS, in both modes at SS, TT and FF, in 24 minutes with 10 jobs. Its
verdict::

    SIGNOFF FAIL rlu (not signed off): 21 passed; failed: gatesim, structure,
    ir, slack, clocks, electrical, record; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The run was made from a work tree of the flow outside the project folder, so
the lock had nothing to compare there (the lock check passes in the project
itself). What failed, with the tool's own lines:

``slack``, the setup repair that this pass left out::

    fail setup/func/SS: -0.18033 ns (at least 0), u_ack.g_lane[3].u_lane.port_seq[42]$_DFF_P_/QN
         to u_ack.g_lane[3].u_lane.frontier[38]$_SDFFE_PP0P_/D; 1059 of 14455 endpoints miss
    fail output_setup/func/SS: -0.036104 ns (at least 0), ... to ack1_ready; 4 of 709 endpoints miss
    fail setup/func/TT: -0.020684 ns (at least 0), rtx_ready to u_catchup.rtx_data[251]$_DFFE_PP_/D
    fail hold/func/FF: -0.008754 ns (at least 0), u_log.catchup_read_data[152]$_DFF_P_/QN
         to u_catchup.g_entry[1].entry_data[152]$_DFF_P_/D; 29 of 14455 endpoints miss

``clocks`` and ``electrical``, the gated branches of the retransmit queue and
the output port buffers::

    fail port_skew/func/SS/core_clk: 0.06084 ns (at most 0.047059),
         u_catchup.g_entry[2].entry_data[44]$_DFF_P_/CLK at 0.409, mean 0.3482; 2 of 1808 port registers over
    fail slew/func/TT: 126.01 ps (at most 60), u_catchup.g_entry[3].entry_data[253]$_DFF_P_/CLK
    fail slew/func/SS: 111 pins over; worst output18976/A 0.4257 ns (at most 0.32)

``ir``, at 87.3 mW from the workload (63.9 mW of it in the macros, an
estimate from their typical views and the specification's figures)::

    fail drop/VDD: 2.6144 % (at most 2), 18.3 mV at clkbuf_2_0_0_core_clk_regs (126.36, 52.65)
    fail drop/VSS: 3.1626 % (at most 2), 22.1 mV at clkbuf_6_25_0_core_clk_regs (107.136, 9.72)

``gatesim``, the resets run from random starts on both netlists::

    fail synth/test=resets,seed=7: fails from seed1, seed2, ones: BENCH FAIL: BVALID or BRESP
         changed before BREADY (test resets, seed 7), after: [5]

The failure comes at cycle 5, before the cfg reset has acted, from a random
``axil_bvalid``. The bench arms its response-hold check on the first cycle it
sees, so the check is to wait until each reset has been seen. The run passes
on the RTL and from the other starts.

``structure``, two constant and 88 unread ports that the interface defines as
such (bit 0 of the AXI4-Lite responses, bits [125:112] of each ack beat, and
address bits [1:0]). They are now listed under ``[[allow]]`` with their
reasons. ``record`` had no row yet.

A second whole run on the same database, with those entries, the pending
list and ``--record``, wrote ``runs/signoff.csv`` and ended::

    PASS  structure    7 of 7 items passed, 63 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rlu (not signed off): 22 passed; open: gatesim, ir, slack, clocks, electrical

What passed, among others: routing (no router marker, no open, no short),
drc on 96 of the die's 480 windows (65,473 markers in 16 rules that stock
blocks break too), lvs by tracing the GDS's metal to every cell pin, the
power grid, placement and macros, equivalence of the synthesized and final
netlists with the RTL (with ``scan_en`` at 0), crossings, constrained, sdc
and exceptions in both modes, coverage and mutants.

The project's own checks on the same database:

==================================== ================================================ ======
Check                                Result                                           Met
==================================== ================================================ ======
scan shift, final netlist            8 chains, 6,568 flops, 988 cycles, no mismatch   yes
reset X check, RTL and final netlist every control output known                       yes
utilization of the L                 55.2% routed (52 +/- 2)                          no
SLVT share                           16.2% of 72,944 cells                            yes
pins, macros, keep-outs, chains      every target                                     yes
RC after global route                10.0% of 6,150 nets within 10% (90% needed)      no
post-global-route WNS                -127.3 against -180.3 ps, 53.0 ps apart          no
==================================== ================================================ ======

The RC check gives the cause of the WNS gap. The global-route estimate gives
a median 0.70 of sign-off's wire delay, between 0.67 on M2 and 0.84 on M7::

    Ratio of global-route to sign-off wire delay: median 0.702, 10th percentile 0.552, 90th percentile 0.932

Sign-off counts utilization over the bounding box of the core (47.3%). Our
check counts the L, as the specification does.

=============================== =============== ===============
Figure                          R04 (placed)    R05 (routed)
=============================== =============== ===============
Cells                           58,440          72,944
Setup WNS at SS                 -1.8 ps         -180.3 ps
Hold WNS                        not run         -8.8 ps (FF)
Clock insertion, core_clk SS    ideal           365 ps
Wire length                     --              608,134 um
Power (TT, workload)            --              87.3 mW
Static IR, VDD / VSS            1.31 / 1.10 %   2.61 / 3.16 %
=============================== =============== ===============

Not run: an ECO stage, and the hand-off views were written (LEF, Liberty at
SS and FF, SPEF, netlist, SDC) but not read back by a top level.

