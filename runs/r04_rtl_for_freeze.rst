R04: the last RTL changes, placed
=================================

R04 is synthesis and placement at commit 6cbd523, after three RTL changes
that the results of R03 and of the first tree called for. The floorplan,
power grid and placement scripts are those of R03.

The ack lane took B's distance from the log base with a 48-bit subtraction,
and that carry chain was the placed critical path of R03 (-9.3 ps). The lane
now subtracts the low 10 bits only, compares the upper 38 bits with the
base's and with the base's plus one, and takes the sign from a comparator
(commit fd7b47a). A Yosys ``equiv_make`` and ``equiv_induct`` run proved the
new module equal to the old one (3,014 of 3,014 equivalence cells). Placed on
its own, this gave a worst slack of +7.6 ps and a TNS of 0.

The project's four-state reset check found ``rtx_last`` unknown after reset at
every edge, because it sat in the clock-gated output register of
``rlu_catchup`` with no reset. It is now reset and loads from the free clock
(commit 5de7d3a).

A first clock tree on the R03 netlist (not kept) showed the gates of the four
retransmit queue entries 174 ps short of their clock gating check, and the
output register's gate 82 ps short::

    u_catchup.g_entry[2].u_entry_gate.u_icg/ENA  992.16 1166.35 -174.19 (VIOLATED)
    u_catchup.u_output_gate.u_icg/ENA             995.58 1077.11  -81.53 (VIOLATED)

Each of those gates drives 260 flops, so the tree clocks it about 240 ps
ahead of them, and its enable followed ``rtx_ready`` with its 470 ps input
budget. The tail entry is now written on every arrival, and the output
register holds through a multiplexer (commit 6cbd523).

=============================== ============ ============
Figure                          R03          R04
=============================== ============ ============
Cells after synthesis           51,329       50,322
Clock gates                     30           29
Cells placed                    60,052       58,440
SLVT share, placed              20.0%        20.3%
Placed WNS at SS (ideal clocks) -9.3 ps      -1.8 ps
Placed TNS                      -211.5 ps    -3.0 ps
Utilization of the L            52.5%        52.1% (53.1% expected routed)
=============================== ============ ============

The bench passes every run on the new RTL, and the reset check passes on it.
The floorplan check passed every target on the placed database. The mutants
check found a survivor in the lane's new near test, which a new part of the
``errors`` run now catches (see the verification document, Surviving
mutants).

Not run on R04 alone: ``signoff --early``; R05 carries this netlist on.
