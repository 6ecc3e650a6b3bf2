R11: port registers beside their pins, and the log_end leaves split
===================================================================

R11 takes the RTL of R10 (commit 72dbb68) through the flow of commit
bb05161, at 8 threads from an empty build folder. It changes two things in
the flow, each at the cause that R09 and R10 showed.

The retransmit output register
------------------------------

R10's worst path at global route ran from the ``rtx_ready`` pin into the
retransmit output register, which ``rtx_ready`` enables 470 ps into the
cycle::

    Startpoint: rtx_ready (input port clocked by core_clk)
    Endpoint: u_catchup.rtx_data[217]$_DFFE_PP_
      900.4 ^ rtx_ready (in)
      964.0 ^ wire26882/Y (BUFx12f_ASAP7_75t_SL)
      ...   eight buffers, then AOI221 into the flop's D
     1281.6   data arrival time
      -71.7   slack (VIOLATED)

The logic on the path is three gates. The rest was wire, because the placer
had put the 261 flops of the register beside the retransmit queue that feeds
them, 110 to 200 um west of their pins (x from 47.6 to 134.2 um, pins at
x = 247). The ingress ready register sat 127 um from its pin in the same way
(``in_tvalid`` to ``in_tready``, -28.6 ps).

The placement stage now sets these registers down in the rows nearest their
pins, in four columns from the core's edge, and holds them fixed through
global placement, so that the enables and buffers gather round them and only
their full-cycle inputs from the queue cross the die. Global placement's own
regions were tried first and failed: the placer counts every fixed cell of
the die into a region's area, sets a negative target density and diverges
(GPL-0302, then GPL-0304 at the first iteration).

In R11 the retransmit flops lie within x = 232.7 to 241.9 um after global
placement, and neither ``rtx_ready`` nor ``in_tvalid`` has a failing path at
global route.

The log_end leaf
----------------

R09's sign-off found 65.6 ps of clock slew at TT on 17 pins against 60. They
were the ``u_ingress.log_end`` registers, which R08's tree hangs on one leaf
buffer of their own to clock them 30 ps early. R10 placed those 48 registers
over about 80 by 40 um. The tree stage now sorts them by x and deals them out
to buffers of at most 12 registers, each at its group's centre and each hung
like the single buffer before. All four buffers came within 12 ps of their
target.

Results
-------

================================= ================== ==================
Stage, setup at SS (hold at FF)   R10 (flow 969aa7b) R11 (flow bb05161)
================================= ================== ==================
place, WNS and TNS                -37.1, -4,662 ps   -45.7, -14,258 ps
tree and repair, WNS (hold)       -52.0 (+14.9)      -75.9 (+14.5)
global route, WNS (hold)          -71.7 (+10.0)      -52.2 (+10.2)
global route, TNS                 -28,829 ps         -12,287 ps
cells after global route          68,125             68,132
hold buffers (on shift hops)      2,082 (228)        1,939 (180)
utilization of the L, SLVT        52.2%, 25.1%       52.0%, 24.3%
overflow                          0                  0
threads                           4                  8
================================= ================== ==================

Placement and the tree read worse than R10's, on the ack lanes' paths from
``u_ingress.log_end`` to ``frontier``, and the repair at global route took
them back further than R10's did. R10 ran at 4 threads and R11 at 8, so
their placements differ beyond the two changes. The classes at global route
(worst slack in ps, with the path's cells)::

    u_ingress.log_end -> lane frontier               -52.2   46 cells
    ack pins -> lane frontier_block_terms            -47.5    9 to 14
    lane -> bitmap full and valid flags              -37.6   50
    ackN_valid -> lane end_block                     -37.2   16
    u_quorum.gap_window -> ack2_ready, ack0_ready    -14.1   combinational to the pin
    scan_out[6]                                       -2.2

The last but one is new. ``ackN_ready`` is combinational from the lane's
registers and from ``u_quorum.gap_window``, one register far inside that
feeds all six lanes, and R09 had passed it by 2.4 ps after the ECO.

Not checked
-----------

The sections that follow are written as the run goes on.
