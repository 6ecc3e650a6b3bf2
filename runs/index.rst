Runs
====

One row per run that reached a stage. WNS and TNS are setup at SS from the
stage's own report, with placement parasitics before routing. Hold is judged
only once the clock tree is built.

=== ======= ======== ========= ======== ========= === ======== ===================
Run Commit  Stage    WNS (ps)  TNS (ps) Hold (ps) DRC Overflow Cell area, util.
=== ======= ======== ========= ======== ========= === ======== ===================
R01 ceb9dac synth    +78 [1]   0        n/a       n/a n/a      51,329 cells
R02 fa432df place    -189.8    -391,236 not run   n/a not run  60,051 cells, 50.4%
                     -100.3    -20,507  [2]                    at floorplan
R03 596ad75 place    -9.3      -211.5   not run   n/a not run  60,052 cells, 52.5%
R04 6cbd523 place    -1.8      -3.0     not run   n/a not run  58,440 cells, 52.1%
R05 e9d8e5c cts      -67.9     -11,244  -56.6 [3] n/a n/a      71,627 cells
            grt      -127.3    -42,742  +10.1     n/a 0        72,944 cells
            route    n/a       n/a      n/a       0   0        608,134 um of wire
            sign-off -180.3    -76,580  -8.8 (FF) 0   n/a      72,944 cells, 55.2%
R06 3f6ac50 place    -26.9     -2,647   not run   n/a not run  59,922 cells, 49.5%
            cts      -81.5     -14,677  -19.1     n/a n/a      2,590 hold buffers
            grt      -125.4    -34,401  +10.0     n/a 0        64,754 cells, 51.0%
R07 739353b cts      -53.9     -11,092  +14.3     n/a n/a      R06's placement
            grt      -131.9    -35,070  +9.8      n/a 0        64,585 cells, 51.0%
            route    n/a       n/a      n/a       0   0        591,301 um of wire
            sign-off -116.6    -27,120  -1.0 (FF) 0   n/a      64,585 cells, 51.0%
R08 b8fb6c7 place    -71.9 [4] -30,694  not run   n/a not run  62,047 cells
            cts      -111.6    -39,208  +14.6     n/a n/a      n/a
            grt      -94.5     -32,518  +6.0      n/a 0        66,191 cells, 51.4%
R09 82a2498 grt      -94.5     -32,518  +6.0      n/a 0        R08's flow again
            route    n/a       n/a      n/a       0   0        587,155 um of wire
            eco      -73.7     -17,584  -2.8 (FF) n/a n/a      967 flavour swaps
            sign-off -72.1     -17,300  +1.6 (FF) 0   n/a      66,191 cells, 51.4%
R10 72dbb68 place    -37.1     -4,662   not run   n/a not run  64,321 cells
            cts      -52.0     -17,157  +14.9     n/a n/a      n/a
            grt      -71.7     -28,829  +10.0     n/a 0        68,125 cells, 52.2%
R11 bb05161 place    -45.7     -14,258  not run   n/a not run  64,510 cells
            cts      -75.9     -21,646  +14.5     n/a n/a      n/a
            grt      -52.2     -12,287  +10.2     n/a 0        68,132 cells, 52.0%
            route    n/a       n/a      n/a       0   0        620,600 um of wire
            eco      -34.8     -1,862   -3.6 (FF) n/a n/a      814 flavour swaps
            sign-off -50.5     -2,357   +2.4 (FF) 0   n/a      68,132 cells, 52.0%
R12 3ee426e place    +4.5      0        not run   n/a not run  62,164 cells
            cts      -106.8    -118.5   n/a       n/a n/a      n/a
            grt      -117.6    -117.6   +7.2      n/a 0        65,884 cells, 51.6%
R13 91e07db cts      -15.2     -77.8    +12.3     n/a n/a      R12's placement
            grt      -43.8     -96.5    +3.0      n/a 0        65,893 cells, 51.6%
R14 e2b383d place    +16.0     0        not run   n/a not run  61,518 cells
            cts      +13.3     0        +14.9     n/a n/a      n/a
            grt      +12.9     0        +10.0     n/a 0        64,230 cells, 51.1%
            route    n/a       n/a      n/a       0   0        596,661 um of wire
            eco      +0.1      0        -2.5 (FF) n/a n/a      9 flavour swaps
            sign-off +4.2      0        -3.7 (FF) 0   n/a      not recorded
R15 54e1659 eco      +9.3      0        -2.5 (FF) n/a n/a      R14's route, 18 swaps
            sign-off +15.9     0        -3.7 (FF) 0   n/a      64,230 cells, 51.1%
R16 db636c1 place    +3.9      0        not run   n/a not run  61,437 cells
            cts      -1.7      0        +9.5      n/a n/a      1,696 hold buffers
            grt      +0.5      0        +10.0     n/a 0        2,208 hold buffers
            route    n/a       n/a      n/a       0   0        RTL of e2b383d
            eco      +1.2      0        +0.6 (FF) n/a n/a      41 flavour swaps
            sign-off +0.8      0        +0.6 (FF) 0   n/a      65,193 cells, 51.4%
R17 e7439c0 cts      -3.2      -7.1     +8.3      n/a n/a      R16's placement
            grt      -5.3      -5.3     +10.1     n/a 0        2,016 hold buffers
            route    n/a       n/a      n/a       0   0        604,006 um of wire
            eco      +1.4      0        +0.9 (FF) n/a n/a      35 flavour swaps
            sign-off +6.3      0        +0.9 (FF) 0   n/a      65,016 cells, 51.4%
R18 637a804 place    +0.1      0        not run   n/a not run  RTL with four mends
            cts      +0.9      0        -9.7      n/a n/a      empty build folder
            grt      +0.9      0        -0.4      n/a 0        2,270 hold buffers
            route    n/a       n/a      n/a       0   0        624,499 um of wire
            eco      +7.9      0        -5.7 (FF) n/a n/a      14 flavour swaps
            sign-off +0.4      0        +0.3 (FF) 0   n/a      68,389 cells, 52.4%
=== ======= ======== ========= ======== ========= === ======== ===================


[1] Ideal clocks and no wires, on the 12-context netlist of the same script.
[2] The same placed database read with the corrected ``scan_en`` constraint,
without new repair.
R06 is on the frozen outline with the fitted layer RC (``runs/r06_closure.rst``); from it,
the cell area column gives the placed utilization of the L, and hold buffers are counted by
``scripts/hold_buffers.tcl``.

[3] Hold at SS after the tree's hold repair, on the gated branches of the
retransmit queue; repair on global-route parasitics cleared it.

[4] From R08 the placement estimate's signal wire RC is scaled by 1.25 for the
global router's detours and vias, so placed and tree figures read about as
global route does and are not comparable with the rows above. R07 and R08
are recorded in ``runs/r07_route.rst``; R08 was judged at global route only.
R09 is R08's flow again, routed, with the flavour-swap ECO and a whole
sign-off run (``runs/r09_route.rst``). R10 is the RTL of commit 72dbb68 on
the same flow, at 4 threads, judged at global route (``runs/r10_rtl.rst``).
R11 is R10's RTL with the retransmit output register placed beside its pins and
the log_end leaf split, at 8 threads (``runs/r11_pin_registers.rst``). R12
is the RTL that takes L out of the ack lanes, R13 the same with an early
branch of the tree delayed, both at 4 threads, and R14 adds the ingress ready
formed beside its pin (``runs/r12_rtl.rst``). R14 was routed at 8 threads,
and R15 is R14's routed database through the changed ECO, signed off with
``--record`` (``runs/r14_route.rst``).

R16 is the same RTL built from an empty build folder by the flow of db636c1 and
the ECO of dc7c773 at 8 threads, in the project's checkout, with global-route
margins taken from R15's misses (``runs/r16_rebuild.rst``).

R17 is R16's placement with a new tree, in which the ``log_end`` launch
registers are grouped by distance and cfg_clk is aimed at core_clk's mean,
routed again through the same ECO (``runs/r17_tree.rst``).

R18 is the RTL of commit 637a804, with the mends of four faults at the ports,
built by the same flow from an empty build folder at 8 threads
(``runs/r18_rtl.rst``).

``runs/signoff.csv`` holds the main figures of the last whole sign-off run
(R18, at commit fd1d2c7). It is written by ``signoff run signoff/rlu.toml --record`` and is not
edited by hand.
