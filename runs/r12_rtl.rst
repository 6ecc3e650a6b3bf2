R12 to R14: log_end out of the ack lanes, the compares kept as trees, and the ingress ready
===========================================================================================

Why the RTL changed again
-------------------------

R11 met the retransmit port at global route, and what was left ran through
the ack lanes (``runs/r11_pin_registers.rst``). The worst class started at
``u_ingress.log_end``: the lane cut the ack's bits at L with a mask built
from L's low six bits (``below_end``), so L's registers launched a 46-cell
cone through the mask, both walks and the frontier's multiplexer, and on into
the bitmap's flags. The second class started at the ack pins: ``ackN_valid``
selected between the pin's B and the held ``port_seq`` ahead of a 42-bit
equality, whose NAND3 and NOR3 ladder took 15 cells to the compare register.

The change
----------

- ``rlu_log_end_terms`` (new, once in ``rlu_ack``) registers the mask at L and
  L's 10-bit offset from the log base from their next values
  (``log_end_next`` from ingress and the new ``base_next`` from the quorum), so
  no lane reads L or ``log_end_offset`` through logic any more.
- ``gap_room`` becomes ``log_end_offset - seq_offset``, which equals L - B in
  10 bits.
- ``end_block`` gets a second compare for a B held at the port, and the accept
  picks between the two at the register. The compares of ``rlu_block_match``
  and ``rlu_lead_match`` are built as kept trees of 3-bit compares with the
  accept at the last gate.
- ``log_end`` is no longer a port of ``rlu_ingress``. The register keeps its
  name, so the tree still launches it 30 ps early.

ORFS synthesis with OpenSTA at SS, ideal clocks and 470 ps on the ack ports
(arrival in ps, cells on the path):

======================================  ==============  ==============
Path                                    before          after
======================================  ==============  ==============
``log_end`` to a lane's ``frontier``    753, 27 cells   no path
``log_end`` to the bitmap's flags       734, 21 cells   no path
any register to a lane's ``frontier``   753, 27 cells   667, 29 cells
any register to the bitmap's flags      734, 21 cells   652, 24 cells
``ackN_valid`` to a compare register    820, 15 cells   594, 3 cells
ack pins to ``end_block``               820, 15 cells   696, 9 cells
ack pins to ``frontier_block_terms``    846, 12 cells   798, 10 cells
ack pins to ``lead_above_terms``        896, 11 cells   876, 12 cells
======================================  ==============  ==============

Checks
------

================================== =========================================
Check                              Result
================================== =========================================
Lane equivalence (``make           PASS, k-induction at depth 6 in 129 s;
lane-equiv``) against c081d0c      the harness builds L, the base and the
                                   shared registers as the top does. Its
                                   case with one select flipped fails at
                                   step 15 (134 s), as it must
Bench                              PASS, 16 of 16, figures unchanged
Coverage                           100% of lines, 99.7% of branches
Mutants                            29 of 30 over all modules, 19 of 20 in
                                   control logic (survivors 2 and 90)
Synthesis                          53,381 cells (+1.2%), 18,983 um2 (+0.5%)
================================== =========================================

The first draw on the new RTL caught 26 of 30. Survivors 5, 9 and 29 sat in
the new compare trees, and each got a bench test that failed on its mutant
before it was kept: an ack held at its port behind a store with B in L's
block, in the last block before the 48-bit wrap; two more merge blocks with
B in the frontier's own block; and a third sweep of replicas enabled with
acks in flight. The replica model of the bench also had to collect the
sequences that it drops before deleting them, since Verilator 5.046 ends a
foreach over an associative array after its first delete
(``doc/verification.rst``).

Flow
----

R12 ran this RTL (commit 3ee426e) with the flow of R11 at 4 threads. R13
took R12's placement and built the tree again with one fix, described below.

================================= ================== ================== ==================
Stage, setup at SS (hold at FF)   R11 (RTL 72dbb68)  R12 (RTL 3ee426e)  R13 (tree 91e07db)
================================= ================== ================== ==================
place, WNS and TNS                -45.7, -14,258 ps  +4.5, 0 ps         R12's placement
tree and repair, WNS (hold)       -75.9 (+14.5)      -106.8 (n/a) [1]   -15.2 (+12.3)
global route, WNS (hold)          -52.2 (+10.2)      -117.6 (+7.2)      -43.8 (+3.0)
global route, TNS                 -12,287 ps         -117.6 ps          -96.5 ps
cells after global route          68,132             65,884             65,893
hold buffers (on shift hops)      1,939 (180)        2,077 (178)        2,092 (168)
utilization of the L, SLVT        52.0%, 24.3%       51.6%, 26.6%       51.6%, 26.5%
overflow                          0                  0                  0
================================= ================== ================== ==================

[1] Setup after the tree's setup repair. R13 overwrote R12's tree report
before its hold figure was read.

With L out of the lanes, placement met setup, and at global route one
endpoint failed in R12: the ingress ready register, which R11's flow holds
beside its pin on the west edge. Its clock came 135 ps ahead of the mean::

    Startpoint: in_tvalid (input port clocked by core_clk)
    Endpoint: u_ingress.in_tready$_SDFF_PP0_
     1176.3 ^ u_ingress.in_tready$_SDFF_PP0_/CLK, 235 ps after the edge
      -106.8   slack (VIOLATED), after the tree

The tree stage hangs a branch whose port registers lie all to one side of the
mean on a tap that brings them back. Half of the west strip's subtree stayed
92 ps early in every round, because the only taps within reach of the west
edge were the root and the strip's own subtree. The stage now puts up to six
small clock buffers in series ahead of such a branch, as it already did for
an early macro. In R13 five went in, at about 20 ps each, and the branch
ended 9.2 ps from its target.

R13's classes at global route::

    in_tvalid -> u_ingress.in_tready        -43.8    16 cells
    port_seq -> lane frontier                -4.8    51 cells
    ack0_data -> lane port_seq               -0.3     3 cells

The ready register still took ``in_tvalid`` through a multiplexer far
inside, where the occupancy compare sits. R14's RTL (commit e2b383d) forms the
next ready for a beat taken and for none from registers, so ``in_tvalid``
only picks between them beside the register. Yosys proves the ingress equal
to the one before (``make ingress-equiv``, 715 matched cells, induction over
three cycles), and the proof fails on its case with one term flipped. The
function checks pass on it: bench 16 of 16, coverage 100% of lines and 99.7%
of branches, mutants 29 of 30 and 19 of 20 (survivors 2 and 90, both listed
in the verification plan).

R14 ran the RTL of e2b383d with R13's flow from an empty build folder, at
4 threads, beside R11's detailed route and sign-off:

================================= ==================
Stage, setup at SS (hold at FF)   R14 (RTL e2b383d)
================================= ==================
place, WNS and TNS                +16.0, 0 ps
tree and repair, WNS (hold)       +13.3 (+14.9)
global route, WNS (hold)          +12.9 (+10.0)
global route, TNS                 0 ps
cells after global route          64,230
hold buffers (on shift hops)      1,252 (153)
utilization of the L, SLVT        51.1%, 26.1%
overflow                          0
================================= ==================

R14 is the first run to meet setup at SS and hold at FF at global route,
with no failing endpoint in either.

Not checked
-----------

- R12, R13 and R14 were not routed. R14 is the next to route.
- The function checks ran on the RTL of R12 and of R14, not on the netlists.
