ECO stage: flavour swaps on the routed database
===============================================

From commit 969aa7b the ECO stage that ``final`` takes changes only the
threshold flavour of cells. ASAP7's R, L and SL flavours of a cell differ
only in their threshold implant layer (the technology LEF's macros are
otherwise identical), so a swap keeps every pin and wire, and the stage needs
no routing. The sizing and buffering steps below stay as ``make eco-reroute``,
outside the main line, because their incremental detailed route took the
whole die again.

====================== ===================================== ======================
Step                   Reads                                 Writes
====================== ===================================== ======================
``eco_extract.tcl``    ``5_2_route.odb``                     ``eco/route.spef``
``eco.tcl`` vt         ``5_2_route.odb``, its SPEF, SS        ``5_3_eco_vt.odb``
``eco.tcl`` vt-hold    ``5_3_eco_vt.odb``, the same SPEF,    ``5_3_eco.odb``
                       SS and FF
``eco_apply.tcl``      ``5_3_eco.odb``, then ``5_2_route.odb`` ``eco/masters.txt``,
                                                             ``5_4_eco.odb``
====================== ===================================== ======================

The vt step runs ``repair_timing -setup`` with the move sequence ``vt_swap``
alone and every other move barred, over every violating endpoint. The vt-hold
step takes each hold miss at FF and moves the SL and L cells of its path one
flavour slower, where the cell's own setup slack at SS is at least three
times the miss plus 10 ps, in up to 20 rounds. Both steps stop with an error
if a cell was added, removed or moved, if a net's pins changed, or if SLVT
rises above 35% of the cells. The route's SPEF serves both steps, since the
wires do not change.

The databases of those two sessions only give the chosen masters. Their
resizer estimates a changed net from its incremental global route, and that
router destroyed the detailed wires of every net on a swapped cell. R09's
first sign-off run on such a database found 2,520 of 68,601 nets open in
LVS and without parasitics, which is about the nets of its 965 swapped cells.
``eco_apply.tcl`` therefore lists the masters of ``5_3_eco.odb`` and swaps
each changed one into the routed database with ``dbInst::swapMaster`` alone,
checking that the footprint is the same and that the count of wired nets
does not change (967 swaps and 67,431 wired nets on R09). ``final`` takes
that database (``5_4_eco.odb``).

Dry run on R09's global-route database
--------------------------------------

Before R09 was routed, both steps ran on its global-route database
(``5_1_grt.odb`` in place of the routed one, with a SPEF written from the
global-route estimate) at 4 threads::

    ECO step vt:       func setup WNS -80.4 ps, TNS -26,325.3 ps before
                       func setup WNS -81.7 ps, TNS -19,081.9 ps after
                       1,246 flavour swaps, SLVT 26.5%, 1,193 s, 2.5 GB
    ECO step vt-hold:  hold WNS +5.4 ps at FF, no miss, no swap, 224 s

The repair gained TNS and failing endpoints (517 to 479), not the worst
slack. Its worst path is a lane path whose cells were already SLVT after the
repair at global route. A first trial of the hold round on R09's placed
database, with ideal clocks, found 199 hold misses at FF and made 153 cells
slower, and the 47 misses left had no flavour to give.

ECO stage: first trial on R05's routed database
-----------------------------------------------

The ECO stage takes the detail-routed database, repairs the timing that is
left by sizing and buffering, and routes the changed nets again. It runs in
three kinds of session:

====================== ==================================== ==========================
Script                 Reads                                Writes
====================== ==================================== ==========================
``eco_extract.tcl``    a routed database                    its SPEF (one model, used
                                                            at SS and FF)
``eco_timing.tcl``     the database and its SPEF            ``eco_timing_NAME.txt``
``eco.tcl`` setup      ``5_2_route.odb``, its SPEF, SS      ``5_3_eco_setup.odb``,
                                                            ``eco_setup.txt``
``eco.tcl`` hold       ``5_3_eco_setup.odb``, its SPEF,     ``5_3_eco.odb``,
                       SS and FF                            ``eco_hold.txt``
====================== ==================================== ==========================

Setup is repaired with the slow corner alone, as after the tree and at global
route. Hold is repaired with both corners and the HB delay cells alone
(``repair_hold``), and setup is protected because ``-allow_setup_violations``
is not given. In each ``eco.tcl`` session the resizer keeps the extracted
parasitics of every net it leaves alone and estimates the nets it changes from
their global routes. Cells whose footprint is unchanged are locked during
legalisation, so only new and resized cells move, and a swap between Vt
flavours keeps its wires.

The trial ran on R05's ``5_2_route.odb`` (flow at e9d8e5c, 72,944 cells,
routed clean) with the constraints and technology set-up of 739353b and the
ECO scripts of branch dev-eco, at 4 threads. The committed ``eco.tcl``
differs from the one run only in comments and report labels.

Parasitics
~~~~~~~~~~

Three things failed on the way and decided the split into sessions:

- ``extract_parasitics`` rewrites the routed wires in memory. On R05's
  database it dropped every one of the router's 113,365 patches (``RECT``
  entries), so a session that extracts must never write the database.
- ``eco_timing.tcl`` stopped on a segmentation fault in ``Path::minMax``
  (three times, once inside an extraction session). It kept a path from
  ``find_timing_paths`` and read its slack after the next call, which frees
  it. The script now reads each slack at once, but that version has not run.
  In a session that reads the SPEF alone, ``report_worst_slack`` gives what
  sign-off gave (func setup WNS -180.3 ps at SS, hold -9.2 ps at FF against
  sign-off's -8.8 ps).
- ``repair_timing`` on the SPEF alone crashed in its first pin swap, inside
  the global router (``GlobalRouter::addDirtyNet``). The ``eco.tcl``
  sessions therefore run ``estimate_parasitics -global_routing`` first, which
  builds the router's net data, then ``read_spef`` at each corner, then
  ``est::set_parasitics_src detailed_routing``. With that source, OpenROAD
  26Q2 keeps the SPEF on untouched nets and re-estimates every changed net
  from its incremental global route.

With the slow corner alone the setup TNS reads -84,387 ps over 1,089
endpoints. With both corners loaded it reads -69,771 ps over 1,034, at the
same WNS. We have not found the cause, so the setup figures below are taken
from the SS session only.

Setup step
~~~~~~~~~~

``repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 200
-verbose`` worked on the worst endpoint each time. The resizer's own view
(SPEF, plus global-route estimates on the nets it changed)::

    Iter | Removed | Resized | Inserted | Cloned | Pin   |  WNS     |  StTNS    |  EnTNS   | Viol
       0 |       0 |       0 |        0 |      0 |     0 | -180.332 | -121345.2 | -84387.2 | 1089
     100 |       0 |      56 |       24 |      1 |    23 | -122.520 | -115077.2 | -70314.5 | 1089
     200 |       0 |     117 |       47 |      1 |    44 | -111.254 | -113331.8 | -64502.6 | 1089
   final |       0 |    1275 |       47 |      1 |    44 | -110.764 | -111434.2 | -61626.1 | 1056

The final row is the resizer's last pass of Vt swaps. The script counted
1,247 resized cells, of which 1,203 were swaps between Vt flavours and 44
changed size. It also counted 48 inserted cells (47 buffers and one clone)
and none removed. Legalisation moved 92 cells, at most 9.1 um, and 280 nets
were left to route again.

======================== ============== ==========================
Setup at SS, func mode   Before (SPEF)  After repair, not routed
======================== ============== ==========================
WNS                      -180.3 ps      -110.8 ps
TNS                      -84,387 ps     -61,626 ps
Violating endpoints      1,089          1,056
======================== ============== ==========================

Loading, the figures, the 200 iterations and legalisation took about 11
minutes. The "after" column is the resizer's estimate, not an extraction of
new wires, because the route did not finish.

The incremental global route had already destroyed the wires of all 280
nets. The script's own pass over changed cells and nets found none left.
Detailed routing then did not stay incremental in cost. It took pin access
for all 37,310 groups (14 min 33 s), track assignment (44 s), and a first
pass over the whole die::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:02, memory = 10448.13 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:08:16, memory = 19144.18 (MB).

The kernel then killed the session for lack of memory, at 24.2 GB resident
after 34 minutes. Another flow's detailed route was running on the machine
at the time. This is above the 16 GB that this work was allowed, so the
route was not started again, and no ``5_3_eco_setup.odb`` exists.

Hold step, trial without routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold step could not run on the setup result, so a copy of it that stops
before detailed routing was run on ``5_2_route.odb`` and its SPEF (margin
3 ps):

======================== ============== ==========================
Both corners, func mode  Before (SPEF)  After repair, not routed
======================== ============== ==========================
Hold WNS at FF           -9.2 ps        +3.0 ps
Hold TNS                 -388 ps        0 ps
Setup WNS at SS          -180.3 ps      -180.3 ps
======================== ============== ==========================

The resizer found 217 endpoints under the margin and reported 56 hold
buffers (RSZ-0032). The script counted 210 new HB cells, so the resizer
appears to count each chain of delay cells once. Legalisation moved 210 cells
by at most 23.8 um, and 420 nets were left to route again. The session took
4.5 minutes and 3.8 GB.

Hold step with routing on R15 (commit db636c1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold step (``RLU_ECO_STEP=hold``, margin 3 ps, 4 threads) was run on a
copy of R15's ECO database (``5_4_eco.odb``) with the SPEF of R15's routed
database, which the flavour swaps leave valid. Its own log:

======================== ============== ==========================
Both corners, func mode  Before (SPEF)  After repair, not routed
======================== ============== ==========================
Hold WNS at FF           -2.5 ps        +3.5 ps
Hold TNS                 -2.5 ps        0 ps
Setup WNS at SS          +8.1 ps        +8.1 ps
======================== ============== ==========================

The repair put in 2 hold buffers, and 4 nets were left to route again. The
detailed route still took pin access for all 38,469 groups and began a
first pass over the whole die::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:12, memory = 10869.55 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:09:07, memory = 21795.34 (MB).

The session was stopped after 26 minutes at 27.7 GB resident (``time -v``),
since the main line's detailed route of R16 needed about 30 GB of the
machine's 47 GB in the next minutes. With 4 nets to route, as with R05's
280, the router's cost is that of routing the whole die again, so this step
costs about as much as the route stage. It stays outside the main line.

Not checked
~~~~~~~~~~~

- ``eco_timing.tcl`` has not completed a run, so there is no
  ``eco_timing_*.txt`` report.
- No ECO database was routed, so there is no routing DRC count, antenna
  report, extracted "after" timing or sign-off run. The retry on DRT-1231 in
  ``eco.tcl`` has never been exercised.
- The hold step has not run on a setup result. The trial above was on the
  unrepaired database.
- ``final.tcl`` has not read an ECO database.
- The 1,203 Vt swaps move cells to faster flavours, most of them to SLVT. The
  share of SLVT after the ECO has not been counted against the 35% that the
  set-up allows.
- The cause of the differing setup TNS with one or two corners loaded is not
  known.
