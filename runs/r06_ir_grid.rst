Power grid for static IR
========================

The supply grid of rlu (``flow/pdn.tcl``) runs M1 and M2 rails under the
rows, M5, M6 and M7 straps, and M8 and M9 straps that take the current from
the chip's 16 um bumps. Each rail has its bumps on a 50 um grid, VDD at
(25 + 50i, 25 + 50j) um and VSS at (25 + 50i, 50 + 50j) um, and only the pads
that lie wholly inside the L feed the grid: 16 for VDD and 13 for VSS. The
whole sign-off run of R05 measured 2.61% of static drop on VDD and 3.16% on
VSS against the limit of 2%. This record finds where that drop was taken and
gives the grid that replaces it.

Sign-off solves the grid at its power corner (TT, 0.7 V), so its percentages
are of 0.7 V. The specification's limit is 2% of the slow corner's 0.63 V
(12.6 mV). Both are given below, and the grid was sized for 1.7% of either.

Where the drop was taken
------------------------

Sign-off writes the current of every grid segment (``ir/NET.current.csv``)
but not the voltage of the grid's nodes. We took the grid's resistances from
``write_pg_spice`` on the same database and script, and got each node's drop
as the shortest path from a feed point, with the voltage across each segment
(current times resistance) as its length. Along the current's own path the
potential only falls, so this is the exact node drop: it gives back
sign-off's worst figures to 0.01 mV. The table follows the path from the
bump to the worst pin of each rail.

========================= ============= ============= ============= =============
Segment (mV)              R05 VDD [1]   R05 VSS [2]   New VDD [3]   New VSS [4]
========================= ============= ============= ============= =============
M9                        5.43          1.62          0.68          --
M9 to M8 vias             0.17          0.29          0.31          0.16
M8                        0.59          2.28          1.22          0.00
M8 to M7 vias             0.03          0.16          0.41          0.05
M7                        0.55          2.11          0.24          --
M7 to M6 vias             0.06          0.05          0.43          0.09
M6                        1.04          0.22          --            0.48
M6 to M5 vias             0.17          0.06          0.40          0.24
M5                        0.80          0.22          1.90          1.31
M5 to M2 stack            1.51          0.22          --            1.07
M2 and M1 rails           7.95          14.92         --            5.89
M5 to M4 vias, M4 pin     --            --            1.64          --
Total                     18.30         22.14         7.24          9.31
========================= ============= ============= ============= =============

| [1] clkbuf_2_0_0_core_clk_regs at (126.27, 52.65) um, beside the north-east
  corner of header bank 0.
| [2] clkbuf_6_25_0_core_clk_regs at (107.12, 9.72) um, in the last row under
  log bank 1 and header bank 0.
| [3] The register file u_ack_bitmap.u_macro, at its M4 pin (204.93, 70.18) um.
  The worst standard cell is at 5.30 mV.
| [4] delaybuf_17_core_clk at (126.49, 52.92) um, east of the gap between the
  header banks.

Two faults made most of the R05 figures. The grid's macro halo of 1.08 um
cut the core's M5 straps 0.5 um short of the last rail beside every macro,
and since the rows also stop 1.08 um from a macro, that rail had no via stack
over the whole width of the macro. Under log bank 1 and header bank 0 the VSS
rail at y = 9.72 um was fed only from x = 72 and x = 136 um, and carried the
clock buffers there over 29 um of M2 (15 mV). The other fault was the single
M9 strap that each VDD pad fed: it carried a pad's whole current from three
points, and took 5.4 mV within 11 um of the pad. The south rows, which lie
more than 30 um from the first VSS pad row at y = 50 um, added about 6 mV on
M7 to M9.

A map of the drop at every pin, before and after, was drawn from the run's
files and is not kept in the repository. Before the change the drop
was worst along the east side of log bank 1 and the header banks and round
the register file, and for VSS along the south edge.

The grid
--------

================= ============================== =================================
Layer             R05                            New
================= ============================== =================================
M5 (core)         0.12 um every 5.4 um a net     unchanged
M6                0.288 um every 5.4 um a net    unchanged
M7                0.544 um every 10.8 um a net   0.544 um every 5.4 um a net
M8, M9            1.6 um every 12.5 um a net     1.6 um every 4.546 um a net
M9 under a pad    1 VDD or 2 VSS straps          3 VDD or 4 VSS straps
Macro halo        1.08 um                        0.27 um
Register file M5  0.12 um every 2.7 um a net     0.12 um every 1.35 um a net
================= ============================== =================================

The halo of one row lets the core's M5 straps reach the last rail beside a
macro, which now gets a stack every 5.4 um like any other. M8 and M9 come at
an eleventh of the pad pitch, with VDD on the pad columns, so that the
pattern repeats exactly from one pad to the next (4.546 um is the nearest
pitch on the 2 nm grid, and the pattern drifts by 6 nm a pad). M7 at the
pitch of M5 and M6 spreads the current that the macros' grids draw. The
register file drew 7.8 mW on 234 um2 in R05, 8.5 times a log bank's density,
and took 3.1 mV on its M5 straps, so its own macro grid has them at half the
pitch.
The via rules of the closing notes are kept (M6 to M7 at a cut pitch of
0.078 um, M8 to M9 at 0.114 um) and so are the strap widths that passed.

The grid's share of each layer's tracks was counted over the die: a track is
taken along every supply shape that lies within the layer's minimum spacing
of it.

===== ======== ======== ========================================
Layer R05      New      Global-route usage in R05
===== ======== ======== ========================================
M2    17.9%    17.9%    32.5%
M3    0.5%     0.5%     32.9%
M4    1.1%     1.1%     26.3%
M5    8.8%     9.2%     15.5%
M6    13.9%    14.0%    24.8%
M7    11.5%    22.8%    1.5%
M8    25.0%    69.0%    none
M9    26.0%    71.3%    none
===== ======== ======== ========================================

M5 and M6 change by under half a point. M7 doubles, but signals used 1.5% of
it in R05. M8 and M9 carry no signals.

Results
-------

The grids were compared on the routed R05 layout. Its supply wires and pins
were removed, ``flow/pdn.tcl`` built the grid on it, and copies of
sign-off's own ``VDD.tcl`` and ``VSS.tcl`` of R05 were run on the result,
with only the database and the feed points changed (those that
``flow/pdn.tcl`` writes for the grid). Placement, cells and instance power
are then exactly those of sign-off. Rebuilt in this way, the R05 grid had the
same count of wires and vias as the routed one and gave 18.30 and 22.14 mV,
as sign-off did. The second power is ours: each macro at the specification's
estimate alone (8, 3 and 2 mW), and the logic at the workload's Liberty power
that sign-off counted.

========================== ======== ========= ========= ========= =========
Power                      Rail     R05 grid            New grid
-------------------------- -------- ------------------- -------------------
\                          \        mV        % 0.7 V   mV        % 0.7 V
========================== ======== ========= ========= ========= =========
Sign-off's, 87.3 mW        VDD      18.3      2.61      7.24      1.03
\                          VSS      22.1      3.16      9.31      1.33
Estimates, 63.4 mW         VDD      16.7      2.38      5.02      0.72
\                          VSS      20.7      2.96      9.21      1.32
========================== ======== ========= ========= ========= =========

Of 0.63 V, the new grid's worst is 1.48% (VSS, at sign-off's power). From
the copied scripts of the new grid::

    VDD  Total power      : 8.73e-02 W
         Worstcase IR drop: 7.24e-03 V
         Percentage drop  : 1.03 %
    VSS  Worstcase IR drop: 9.31e-03 V
         Percentage drop  : 1.33 %

VSS at the estimates is almost the same as at sign-off's power, because its
worst pin is a cluster of clock buffers east of the header banks, fed over
4.7 um of rail from the next stack (5.9 mV). Logic power sets it, not the
macros.

Outline
-------

``flow/pdn.tcl`` now reads the notch from the die's outline and writes the
feed points as ``build/pnr/ir/sources.toml``, in the form of ``[power]
sources`` in ``signoff/rlu.toml``. The floorplan of the new outline
(``RLU_DIE_WIDTH=247.21``: 247.21 x 197.768 um, notch above x = 160.687 and
y = 118.661 um) keeps the same 16 VDD and 13 VSS pads, and the file lists
the same 144 VDD and 156 VSS points as on the R05 outline.

Not run
-------

- Design rules were not checked on the new grid. M8 and M9 straps now stand
  0.673 um apart, and cover 70% of those layers.
- The new grid was not routed: the signal wires of R05 were left in place
  under it, and shorts with them do not affect the drop.
- Neither the drop of the new outline (it has no placement yet) nor current
  density was measured.
- The floorplan drop that ``flow/pdn.tcl`` reports (pads as whole squares,
  logic spread over the taps, M8 and M9 at 0.01 ohm a micron) is not
  sign-off's method. On the routed layout it gave 0.48% and 0.60% for the new
  grid, against 1.31% and 1.09% for the R05 grid.
- ``signoff/rlu.toml`` still holds the R05 feed points, which miss the new M9
  straps, and must be refreshed from ``sources.toml``.
