Epinal-RLU RC correlation record
================================

Every stage of the RLU flow before detailed routing estimates its wires from
per-layer resistance and capacitance in the generated technology set-up
(``build/tech/setup.tcl``). Sign-off times the routed design on an extraction
with the platform's OpenRCX rules. The specification asks that wire delay
after global route lie within 10% of sign-off's on 90% of the nets longer than
20 um, and that global-route WNS lie within 25 ps of sign-off's. This record
gives how the set-up's figures are made, the fit that was made to sign-off
extraction on run R05, and what it achieved.

How the figures are made
------------------------

``flow/tech/gen_setup.py`` builds the set-up from the installed kit at build
time, in four steps:

1. The kit figure of each layer comes from the platform's OpenRCX rules
   (``rcx_patterns.rules``), the same file that sign-off extraction uses. We
   take a minimum-width wire between crossing wires on the layers below and
   above, with a free track on either side of it, which is about half the
   tracks in use. That is the row of the ``OVER n−1 UNDER n+1`` table at a
   separation of two pitches less one width. Its coupling and fringe
   capacitance are one side's share, so both sides count. The resistance is
   the ``RESOVER 0`` figure at minimum width.
2. Via resistance is taken from the platform's ``setRC.tcl`` as it stands
   (17.2 ohm a cut for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3
   for V8).
3. Each signal layer's kit figure is multiplied by the factors of
   ``flow/tech/rc_fit.csv``. ``scripts/rc_fit.py`` writes that file from one
   routed run (below), and layers not in it keep factors of 1.
4. No figure may fall below the platform's stock figure in ``setRC.tcl``, so
   the fit can only make the estimate more pessimistic than the stock flow.

For example, M4 has a width of 24 nm and a pitch of 48 nm, so the separation
is 72 nm. The rules give 22.4 aF/um of coupling and 62.6 aF/um of fringe there,
so the kit capacitance is 2 × 85.0 = 169.9 aF/um, and the resistance is
18.0 ohm/um.

Before global route, signal nets are estimated with the mean of M2 to M7
(27.4 ohm/um, 0.183 fF/um) and clock nets with M5.

Per-layer figures
-----------------

The figures are those that ``build/tech/setup.tcl`` holds now, where each
``set_layer_rc`` line carries the kit's and the stock figures after it. R is
in ohm/um and C in fF/um. The R05 set-up had the kit's figures.

====== ============ ============= ============== ============= ===============
Layer  Stock R, C   Kit R, C      Factors R, C   Fitted R, C   Bound
====== ============ ============= ============== ============= ===============
M1     70.4, 0.000  31.3, 0.133   --             70.4, 0.133   stock R
M2     46.2, 0.185  29.7, 0.148   1.556, 1.245   46.2, 0.185   stock R and C
M3     36.3, 0.154  31.3, 0.160   1.387, 1.023   43.4, 0.164   fit
M4     20.3, 0.189  18.0, 0.170   1.287, 1.241   23.2, 0.211   fit
M5     19.3, 0.172  19.0, 0.166   1.247, 1.111   23.7, 0.184   fit
M6     11.9, 0.176  11.9, 0.152   1.174, 1.223   14.0, 0.186   fit
M7     12.5, 0.147  12.5, 0.164   1.131, 1.019   14.2, 0.167   fit
M8     --           8.45, 0.172   --             8.45, 0.172   kit
M9     --           8.89, 0.143   --             8.89, 0.143   kit
====== ============ ============= ============== ============= ===============

The fit raises every routed layer above the kit's figures, by 13 to 56% in
resistance and 2 to 25% in capacitance. On M2 the fitted figures would lie
below the stock ones, so M2 is held at stock on both, and the factors in the
table only restate that. M1 carries no signal route, and the platform's own
M1 capacitance is a placeholder of 1e-10, so the kit's figure stands there.

The fit
-------

``scripts/rc_fit.py`` reads run R05's global-route database (``5_1_grt.odb``)
and the table of sign-off wire delays that ``scripts/rc_correlation.py``
wrote from R05's sign-off SPEF at SS. It starts from the kit's figures
raised to the stock ones. Each timing (round 0 to 3) times every net on the
global route with the current figures and, per layer, takes the median ratio
of global-route to sign-off wire capacitance and of wire delay. After rounds
0 to 2, capacitance moves by its own ratio and resistance by the rest of the
delay's, and both stay at least at stock. Round 3 measures the result, and
the factors are written relative to the kit's figures.

A net is compared when it has over 20 um of routed wire, one driver, the same
pins in both databases and parasitics on both sides. Its figure is the wire
delay to its slowest load at SS in the func mode, and it is counted under the
layer that holds most of its routed wire. In R05 all 6,150 such nets were
compared.

Results
-------

Before the fit, on R05's set-up, global route gave a median of 0.702 of
sign-off's wire delay (10th percentile 0.552, 90th 0.932), and 10.0% of the
nets lay within 10%. After three rounds of ``rc_fit.py`` the median is 0.993
and 42.5% of the nets lie within 10%. Both are measured on R05's
``5_1_grt.odb`` against R05's sign-off SPEF at SS.

====== ====== =============================== ===============================
Layer  Nets   Before (R05 set-up)             After (fitted, round 3)
              p10 / median / p90, within 10%  p10 / median / p90, within 10%
====== ====== =============================== ===============================
M2     559    0.523 / 0.668 / 0.942, 11.1%    0.827 / 1.066 / 1.593, 34.0%
M3     1,837  0.571 / 0.710 / 0.899, 8.1%     0.799 / 0.986 / 1.245, 45.8%
M4     1,742  0.548 / 0.684 / 0.926, 8.3%     0.805 / 0.984 / 1.314, 48.3%
M5     829    0.552 / 0.739 / 0.933, 11.7%    0.732 / 0.984 / 1.249, 38.2%
M6     1,108  0.541 / 0.718 / 0.979, 12.6%    0.749 / 1.000 / 1.326, 35.7%
M7     75     0.624 / 0.836 / 1.066, 28.0%    0.726 / 0.997 / 1.263, 30.7%
All    6,150  0.552 / 0.702 / 0.932, 10.0%    median 0.993, 42.5%
====== ====== =============================== ===============================

M2 stays 7% high because its figures are held at stock.

Timing after global route, func mode, on R05's ``5_1_grt.odb``:

=========== ========================= ====================== ====================
Check       Global route, R05 set-up  Global route, fitted   Sign-off (R05 routed)
=========== ========================= ====================== ====================
Setup at SS −127.3 ps                 −183.0 ps              −180.3 ps
Hold at FF  +10.1 ps                   −4.6 ps                −8.8 ps
=========== ========================= ====================== ====================

With the fitted set-up, global-route WNS lies 2.7 ps from sign-off's, against
a limit of 25 ps, where the R05 set-up was 53.0 ps away. The R05 set-up's
figures are those of R05's global-route stage report. Hold moves the same
way and lies 4.2 ps from sign-off's, where it was 18.9 ps away. Sign-off's figures
are from R05's routed database, which holds the same netlist as its global
route.

The independent test
--------------------

The fit was made and measured on the same run, R05, so the figures above
show how well the factors describe that one design. Run R07 (flow at commit
739353b) is the first routed run made with the fitted set-up, on the frozen
outline, with another tree and another repair. ``make rc-correlation`` and
``make wns-correlation`` compared its ``5_1_grt.odb`` with its own sign-off:

====== ====== ============ ==========
Layer  Nets   Median ratio Within 10%
====== ====== ============ ==========
M2     644    1.151        28.1%
M3     2,056  1.004        45.6%
M4     2,110  1.025        44.1%
M5     824    1.010        38.6%
M6     1,227  0.979        34.6%
M7     82     0.952        24.4%
All    6,943  1.015        40.5%
====== ====== ============ ==========

The 10th and 90th percentiles are 0.81 and 1.39, so the medians held and
the spread is what it was on R05. Global-route WNS was -131.9 ps at SS and
sign-off's -116.6 ps, 15.3 ps apart, within the limit of 25 ps. The fitted
set-up now errs on the slow side, since the routed wires of R07 are shorter
than its global routes in the worst paths.

Run R09 (flow at commit 82a2498, R08's set-up with the scaled placement
estimate) repeated both checks on a second design point:

====== ====== ============ ==========
Layer  Nets   Median ratio Within 10%
====== ====== ============ ==========
M2     738    1.064        29.0%
M3     2,157  0.984        43.6%
M4     2,169  1.025        42.6%
M5     832    1.024        36.2%
M6     1,169  0.967        29.3%
M7     50     1.046        36.0%
All    7,115  1.006        38.5%
====== ====== ============ ==========

The 10th and 90th percentiles are 0.79 and 1.40. Global-route WNS was
-94.5 ps and sign-off's -72.1 ps, 22.4 ps apart. Sign-off read R09 after the
ECO stage's 967 flavour swaps, so the two figures are not on one netlist. The
routed database before the swaps read -84.0 ps on its own extraction in the
ECO session, 10.5 ps from global route.

Run R11 (flow at commit bb05161, the same set-up) gave a third point, on the
RTL of 72dbb68:

====== ====== ============ ==========
Layer  Nets   Median ratio Within 10%
====== ====== ============ ==========
M2     876    1.137        25.5%
M3     2,278  0.958        45.7%
M4     2,527  1.025        44.9%
M5     843    1.014        41.4%
M6     1,409  0.965        30.9%
M7     89     0.781        18.0%
All    8,022  0.996        39.9%
====== ====== ============ ==========

The 10th and 90th percentiles are 0.78 and 1.41. Global-route WNS was
-52.2 ps and sign-off's -50.5 ps, 1.7 ps apart, again across the ECO stage's
swaps (814 of them). M2 reads 14% slow and M7 22% fast on this netlist, where
R09 read 6% and 5%, so the per-layer medians move by several percent from
one netlist to the next, and no refit was made on one run. R15 below
confirms it.

Run R15 (R14's routed database, RTL of e2b383d, flow of 91e07db through
global route and the ECO of 54e1659) gave a fourth point:

====== ====== ============ ==========
Layer  Nets   Median ratio Within 10%
====== ====== ============ ==========
M2     834    1.143        26.6%
M3     2,267  0.973        43.9%
M4     2,201  1.047        44.6%
M5     740    1.015        39.2%
M6     1,299  0.996        30.9%
M7     62     0.955        29.0%
All    7,403  1.016        39.3%
====== ====== ============ ==========

The 10th and 90th percentiles are 0.795 and 1.436. Global-route WNS was
+12.9 ps and sign-off's +15.9 ps, 3.0 ps apart, across the ECO stage's 18
swaps. Two nets show the spread at its widest. The clock wires extract
faster than the placement estimate that the tree stage balances on (the
clock layer M5 is fitted above the kit's figures): on R15 a macro clock
branch 122 um long left log bank 2 clocked 94.3 ps early at SS against a
plan of 60, where the own clock report read 59.1 ps on the global-route
database with the placement estimate. And the one data
net that fails the slew limit, ``net16848`` with 82 pins, read 237.2 ps at
its worst load on global-route parasitics and 360.3 ps on sign-off's
extraction. Neither was traced further.

Run R16 (RTL of e2b383d, flow of db636c1, ECO of dc7c773, built from an empty
build folder) gave a fifth point, from ``make rc-correlation`` inside
``make signoff``:

====== ====== ============ ==========
Layer  Nets   Median ratio Within 10%
====== ====== ============ ==========
M2     1,029  1.070        30.5%
M3     2,301  0.961        43.7%
M4     2,293  1.020        42.3%
M5     734    1.024        37.6%
M6     1,280  0.993        31.3%
M7     61     0.852        18.0%
All    7,698  0.998        38.7%
====== ====== ============ ==========

The 10th and 90th percentiles are 0.782 and 1.434. Global-route WNS was
+0.5 ps and sign-off's +0.8 ps, 0.3 ps apart, across the ECO stage's 27
flavour swaps and 10 hold-cell moves, which change no pins.

Run R17 (R16's placement, flow of e7439c0 from the tree on) gave a sixth
point: 40.4% of 7,686 nets within 10%, median 0.999, 10th and 90th
percentiles 0.781 and 1.425 (M2 1.058, M3 0.967, M4 1.019, M5 1.010, M6
0.990, M7 0.783 as medians). Global-route WNS was -5.3 ps and sign-off's
+6.3 ps, 11.6 ps apart, across the ECO's 35 flavour swaps.

Run R18 (the RTL of 637a804, built from an empty build folder) gave a
seventh: 40.7% of 7,906 nets within 10%, median 0.997, 10th and 90th
percentiles 0.786 and 1.422 (M2 1.143, M3 0.962, M4 1.017, M5 0.998, M6
0.964, M7 0.865 as medians). Global-route WNS was +0.9 ps and sign-off's
+0.4 ps, 0.5 ps apart, across the ECO's 14 flavour swaps.

The placement estimate had its own error, which R07 showed. Its signal wires
use the mean of the fitted M2 to M7 figures along Steiner trees, and the
same netlist read -53.9 ps at SS with that estimate and -134.5 ps once
globally routed. Timing R07's global-route database with the placement
estimate scaled by a factor matched global route at about 1.25 (-99.1 ps at
1.15 and -139.2 ps at 1.3, against -131.9 ps), which stands for the global
router's detours and vias. From run R08 the set-up scales the placement
estimate by 1.25.

The target share of 90% of nets within 10% is not met, and per-layer factors
can't meet it. They have moved each layer's median to within 2% of 1 (7% on
M2), but the spread of single nets remains, from about 0.8 at the 10th
percentile to about 1.3 at the 90th. It comes from the global router's
topology, which differs from the detailed route's in its Steiner tree and
detours, and from pin access, which the global route doesn't model. A factor
that is the same for every net on a layer can't remove either.

Two further trials on R16 tested that reading, each against R16's sign-off
extraction at SS and on R16's netlist:

- A factor for each class of net. Each net of R16's table was divided by
  the median of its class, with classes by layer, routed length (under 30,
  30 to 50, 50 to 80 and over 80 um) and fanout (1, 2 to 3, 4 to 8, more),
  85 classes in all. Even so fitted to the very nets it is measured on, the
  share within 10% rose only from 38.7% to 41.3%. Wire capacitance alone
  spreads as widely: global route over sign-off has a 10th percentile of
  0.85 and a 90th of 1.52, with 47.8% of the nets within 10%. So the
  spread is not carried by layer, length or fanout, and no factor on the
  estimate can remove it.
- Another global router. R16's global-route database (``5_1_grt.odb``)
  was routed again with OpenROAD's CUGR engine (``grt::set_use_cugr 1``,
  the same layers and adjustment, 4 threads, 45 s), and compared by the
  same script. Its topology agreed worse with the detailed route: 28.7%
  within 10% (10th percentile 0.674, 90th 1.551), against FastRoute's
  38.7%. FastRoute stays.

Both trials are in ``runs/trials/``: ``rc_class_fit.py`` reads the folder
that ``scripts/rc_correlation.py`` writes, and ``grt_cugr.tcl`` writes the
database that ``rc_correlation.py --grt-db`` then compares.

Estimates
---------

Wire delay rests on the kit's standard-cell Liberty at SS and is compared
like for like on both sides. Path timing (the WNS above) also goes through
the SRAM macros, which have a typical-only Liberty, derated by 10% each way,
so every macro path is an estimate. So is power, and with it static IR, since
the kit has no SRAM power and the specification's macro estimates stand in.
