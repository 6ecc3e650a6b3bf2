Epinal-RLU integration notes
============================

The RLU is a flat hard block on ASAP7 with seven SRAM macros inside. It
takes records from the sequencer core on its west edge, talks to the six
replica-link MACs on its east edge and gets the chip's IEEE 1588 time from
the time unit, which sits in a notch cut out of the block's north-east corner.
These notes give what the chip needs to place, feed, clock and time the
block. Port behaviour is in the Epinal-RLU interface, and the reasons behind
the floorplan and the budgets are in the Epinal-RLU specification.

Outline
-------

The die is an L: a 5:4 rectangle less a north-east notch of 35% of its width
by 40% of its height. The width was fixed at RTL freeze so that the routed
cell and macro area of run R05 (8,556 um2 of cells and taps and 12,811 um2 of
macros, 21,367 um2 in all) fills 52% of the core of the L. With the height at
0.8 W, a core 1.08 um inside the die, and the notch counted at its full size,
the core is (W − 2.16)(0.8 W − 2.16) − 0.112 W², which is 41,090 um2 at
W = 247.21 um.

====================== ==========================================
Figure                 Value (um from the die origin)
====================== ==========================================
Die                    247.21 x 197.77 (bounding box 48,890 um2)
Notch                  x above 160.69 and y above 118.66,
                       86.52 x 79.11
Core                   1.08 inside every die edge, notch included
Area of the L          42,046 um2 (die), 41,089 um2 (core)
====================== ==========================================

The core margin is four rows of 0.27 um, so that the outer rails and their
vias lie wholly inside the die. Rows snap to the site (0.054 x 0.27 um), so
the last row ends at y = 196.56 and the core's east edge at x = 246.078.
The notch is blocked on every routing layer and holds no rows, and nothing of
the block's own lies in it.

The macros are placed by ``flow/floorplan.tcl``, which finds them by master
name and computes every origin on a 2.16 um grid:

================================ ================= =============== ===========
Macro (``u_macro`` inside)       Master            Origin (um)     Orientation
================================ ================= =============== ===========
``u_log.u_log_bank0``, bank 2    fakeram7_256x256  (10.8, 10.8),   MY
                                                   (10.8, 108.0)
``u_log.u_log_bank1``, bank 3    fakeram7_256x256  (73.44, 10.8),  R0
                                                   (73.44, 108.0)
``u_log.u_hdr_bank0``, bank 1    fakeram_256x64    (108.0, 10.8),  MY
                                                   (108.0, 54.0)
``u_ack_bitmap``                 fakeregfile_64x64 (207.36, 43.2)  MY
================================ ================= =============== ===========

Pins
----

Every signal pin is a 0.2 um stub at the die edge, as wide as its layer's
minimum wire (0.024 um on M4 and M5, 0.032 um on M6), and sits on a routing
track of its layer. Each group is spread evenly over its stretch of edge. On
edges with two layers, consecutive pins alternate between them, so each layer
carries every other pin.

=============== =============================================== ========== ================== ==========
Edge            Ports, in order                                 Layers     Stretch (um)       Pitch (um)
=============== =============================================== ========== ================== ==========
West            ``in_tdata[127:0]``, ``in_tvalid``,             M4, M6     y 10.8 to 192.0    0.700
                ``in_tlast``, ``in_tready``,
                ``in_tdata[255:128]``
East, below     ``ack0_*``, ``ack1_*``, ``ack2_*``, ``rtx_*``,  M4, M6     y 2.0 to 116.66    0.085
the notch       ``live_*``, ``ack3_*``, ``ack4_*``, ``ack5_*``
(south to
north)
South (west to  ``cmt_*``, ``core_clk``, ``core_rst_n``,        M5         x 108.0 to 245.21  0.532
east)           ``cfg_clk``, ``cfg_rst_n``, ``scan_en``,
                ``scan_in[7:0]``, ``scan_out[7:0]``,
                ``axil_*`` (AW, W, B, AR, R), ``irq``
Notch floor     ``ptp_time[39:0]``                              M5         x 161.69 to 171.69 0.25
(y = 118.66)
Notch wall      ``ptp_time[79:40]``                             M4, M6     y 119.66 to 129.66 0.25
(x = 160.69)
=============== =============================================== ========== ================== ==========

The east edge holds 1,306 pins between 2 um keep-outs at the corners, with a
0.5 um gap between groups, so the pitch is (118.66 − 4 − 3.5) / 1,306. Each
ack group takes about 11.1 um, the two egress buses about 22.3 um each, and
the groups start at y = 2.0, 13.57, 25.13, 36.70, 59.50, 82.47, 94.03 and
105.60. The south stretch begins at the header banks' west edge, so the
commit pins start below the header banks and nothing is pinned on the 108 um of
south edge below the log array. The time bus starts 1 um from the inner
corner on both notch edges.

Power grid and bumps
--------------------

The block expects the chip's bumps on a 50 um square grid for each rail,
counted from the block's die origin: VDD at (25 + 50i, 25 + 50j) um and VSS at
(25 + 50i, 50 + 50j) um, each a 16 um square pad on M9. Only pads that lie
wholly inside the L feed the block. On this outline that is 16 VDD pads (20
on the rectangle, less (175, 125), (175, 175), (225, 125) and (225, 175) in
the notch) and 13 VSS pads (15, less (175, 150) and (225, 150)). The block
must therefore be placed with its origin on the chip's bump grid.

The grid below is the one built by the committed ``flow/pdn.tcl``:

======= =========== ========== ============ ==============================================
Layer   Direction   Width (um) Pitch (um)   Position
======= =========== ========== ============ ==============================================
M9      vertical    1.6        12.5 a net   VSS centred at x = 6.25 + 12.5k, VDD at
                                            x = 12.5k
M8      horizontal  1.6        12.5 a net   VSS centred at y = 6.25 + 12.5k, VDD at
                                            y = 12.5k
M7      vertical    0.544      10.8 a net   the two nets 5.4 apart
M6      horizontal  0.288      5.4          pair at 0.096 spacing
M5      vertical    0.12       5.4          pair at 0.072 spacing; over the macros
                                            0.12 at 2.7 onto their M4 supply pins
M1, M2  rails       0.018      0.54         on the cell rows
======= =========== ========== ============ ==============================================

Each VDD pad is centred on a VDD strap of M9, and each VSS pad spans the two
VSS straps at 6.25 um either side of its centre. VSS has fewer pads, so it
gets two straps under each. The M8 and M9 straps stay within the core of the
L, so they end 1.08 um short of the die edges and of the notch. The kit gives
M8 and M9 no resistance, so the block's IR analysis takes 0.01 kohm/um for
both.

At the routed sign-off of R18 on this outline, static IR was 0.96% on VDD
and 1.17% on VSS at 88.6 mW, against a limit of 2%.

Clocks
------

======== ============ ===========================================================
Port     Period       Source
======== ============ ===========================================================
core_clk 941.176 ps   the replica links' lane rate divided by 100 (1.0625 GHz)
cfg_clk  1,882.353 ps core_clk divided by two outside the block, rising edges
                      aligned
======== ============ ===========================================================

Paths between the two clocks are timed as synchronous within one core cycle,
and there is no synchronizer. The chip must therefore deliver both clocks with
their rising edges aligned at the block's pins, and any offset between them
adds to the skew of every path between the domains. Both clocks carry 28 ps of
setup and 8 ps of hold uncertainty.

Inside, both trees start at the south-edge pins. The tree stage brings
cfg_clk's mean register arrival within 15 ps of core_clk's (half the 30 ps
the specification allows) with a chain of clock buffers at its root, and
hangs every macro clock pin on its own buffer so that the macros are clocked
60 ps ahead of the flops' mean. On the extraction of R18's sign-off the mean
register arrivals were 319.1 ps (core_clk) and 325.9 ps (cfg_clk) at SS, 251.0
and 248.5 ps at TT, and 215.9 and 205.4 ps at FF, with 31.2 ps of port skew
at SS.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clock, and each is timed as an input of that clock (470 ps budget). Each is
registered at its pin and pipelined to the logic, which enters and leaves
reset at the third core edge after the one that samples the pin (the second
cfg edge for ``cfg_rst_n``).

=============== ================================= ==============================
Reset           Minimum length                    Effect
=============== ================================= ==============================
``core_rst_n``  16 core_clk cycles                control state on core_clk,
                                                  ``CTRL.ENABLE`` cleared, ports
                                                  idle, AXI4-Lite readies low
``cfg_rst_n``   8 cfg_clk cycles                  the AXI4-Lite front end and
                                                  ``irq``
=============== ================================= ==============================

Either reset can be asserted alone. Log, header and bitmap contents are never
reset. Both resets must have been asserted once after power-up before any
output is used. After a core reset the unit accepts nothing until software
has programmed it and set ``CTRL.ENABLE``.

Scan and the shift mode
-----------------------

Scan is full, with eight chains from ``scan_in[i]`` to ``scan_out[i]``. The
flow swaps every flop for an SDFH scan flop and stitches the chains by
location after global placement, so chain lengths change from run to run.

* ``scan_en`` at 1 selects the scan inputs and opens every clock gate. It must
  be 0 in functional operation and must change only while the clocks run at
  the shift rate.
* In shift, the tester drives both clock ports at 100 MHz with aligned edges.
  Every port then has a 5,000 ps budget each way.
* The cfg_clk flops form chains of their own, so no chain changes clock and
  none has a lockup latch.
* Each scan flop passes on its inverted output (QN), so a chain of odd length
  inverts what is shifted in.

In R18 the chains, as the tree stage stitched them again, are:

======== ========= ====== ===================================
Chain    Clock     Flops  ``scan_out`` against ``scan_in``
======== ========= ====== ===================================
0, 2, 4  core_clk  988    as shifted in (even length)
1, 3, 5  core_clk  989    inverted (odd length)
6        core_clk  988    as shifted in
7        cfg_clk   107    inverted
======== ========= ====== ===================================

That is 7,026 flops in all.

Port budgets
------------

Each budget is the time taken outside the block, counted from the clock's mean
arrival at the block's registers. The constraints refer every delay to the
clock pin of the register nearest that mean. A chip-level path therefore sees
the block's own insertion delay (about 319 ps at SS in R18) between the clock
pin and the reference. Every input is driven by a BUFx4_ASAP7_75t_R, every
output drives 10 fF, and every minimum delay is 0.

=================== ============================================ ====================================== ========= ========== ===========
Interface           Inputs                                       Outputs                                Clock     Input (ps) Output (ps)
=================== ============================================ ====================================== ========= ========== ===========
Ingress             ``in_tdata``, ``in_tvalid``, ``in_tlast``    ``in_tready``                          core_clk  376        376
Live                --                                           ``live_*``                             core_clk  --         470
Retransmit          ``rtx_ready``                                ``rtx_valid``, ``rtx_last``,           core_clk  470        470
                                                                 ``rtx_replica``, ``rtx_data``
Acks                ``ackN_valid``, ``ackN_data``                ``ackN_ready``                         core_clk  470        470
Time                ``ptp_time``                                 --                                     core_clk  329        --
Commits             ``cmt_ready``                                ``cmt_valid``, ``cmt_data``            core_clk  518        518
Core reset, scan    ``core_rst_n``, ``scan_en``, ``scan_in``     ``scan_out``                           core_clk  470        470
cfg reset           ``cfg_rst_n``                                --                                     cfg_clk   470        --
AXI4-Lite           ``axil_*``                                   ``axil_*``                             cfg_clk   847        847
Interrupt           --                                           ``irq``                                cfg_clk   --         847
Shift mode          every input                                  every output                           both      5,000      5,000
=================== ============================================ ====================================== ========= ========== ===========

In the shift mode ``axil_*`` and ``irq`` are timed on cfg_clk and every other
port on core_clk. In the func mode ``scan_en`` is held at 0, so its budget
and that of ``scan_in`` matter only to the implementation flow.

Views
-----

``make views`` writes the hand-off views from the routed database, each
corner's in a session of its own:

=================================== ==========================================================
View                                Contents
=================================== ==========================================================
``rlu.gds``                         layout, a copy of the final GDS
``rlu.lef``                         abstract with every pin, and VDD and VSS
``rlu.v``, ``rlu_pg.v``             netlist without taps and fillers, without and with
                                    supply pins
``rlu_SS.spef``, ``rlu_FF.spef``    extraction with the platform's OpenRCX rules, one a corner
``rlu_SS.lib``                      func-mode timing model at SS (0.63 V, 100 C), for setup
``rlu_FF.lib``                      func-mode timing model at FF (0.77 V, 0 C), for hold
``rlu_func.sdc``, ``rlu_shift.sdc`` each mode's constraints as one file
=================================== ==========================================================

The SRAM macros have a typical view only, and both models take it with a
10% derate each way on its delays and checks. Every macro path in the SS
and FF models is therefore an estimate. The kit's extraction rules have a
single corner, so the two SPEFs carry the same values.

What the views leave out:

* The shift mode has constraints but no timing model. Capture with
  ``scan_en`` at 0 is timed only as the func mode.
* There is no TT model, although sign-off also checks TT.
* The models carry timing only, with no power. The block's power figures
  rest on the specification's macro estimates (8, 3 and 2 mW), because the
  kit has no SRAM power.
* The kit has no layout for the SRAM macros, so they are empty cells in the
  GDS.
* The abstract blocks the L on every layer and leaves the notch open, and
  the readback checks that (``make views``).
* The flattened constraints still source the sign-off tool's
  ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so they read only where
  that tool is installed.
* The views of R18 were read back by each consuming tool, but never by a
  chip-level run. R18 is not signed off: two of the project's own checks
  fail (see the README).
