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

(R07 detailed routing in progress at the time of writing.)

R08: fixes judged at global route
---------------------------------

R08 carries three changes, each aimed at a cause above, and was judged at
global route only (flow on branch dev-r08, later merged):

- ``PLACEMENT_DETOUR`` of 1.25 on the placement estimate's signal wire RC
  (``flow/tech/gen_setup.py``), from the calibration above.
- The clock tree clocks ``u_ingress.log_end`` 30 ps ahead of the mean from a
  leaf buffer of its own. Its paths in come from itself and the record
  handshake, and the port skew limit allows 47.1 ps.
- The tree's two misses: a macro clocked more than 8 ps early gets a small
  clock buffer ahead of its own, and the cfg_clk chain is aimed 8 ps late at
  SS and trimmed by swapping buffers from SLVT to LVT, since a whole buffer
  is about 20 ps. On R06's placement the clock report then passed with
  cfg_clk at +13.3, -14.2 and -2.8 ps from core_clk at SS, FF and TT.
