Design review
=============

Before any design work the plan was checked by working concrete cases through
it, and each row below is a fault that such a case showed, with its fix and
the run that covers it. Rows R1 to R3 come from a second review of the revised
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - All six replicas ack the same record in one cycle with ``QUORUM`` = 4.
       One round-robin arbiter serves one ack per cycle, so the commit leaves
       at cycle 14, or 16 at ``QUORUM`` = 6. Six replicas that ack every
       record also offer three acks per cycle against one served.
     - Serious
     - Each replica has a frontier lane in flops that takes cumulative acks
       in parallel. Only an ack that stores bits, or lands in a word with
       stored bits, uses the shared bitmap pipeline.
     - ``+test=latency`` (six acks together, ``QUORUM`` 1 to 6),
       ``+test=workload`` (every replica acks every record)
   * - D2
     - Replica 2 loses record 100 and acks B = 100 with the bits for 101 to
       103. One log lap later it acks B = 613, the old bits read as held, and
       613 to 615 commit with two holders at ``QUORUM`` = 3. The same happens
       after a reset, after scan shift, and for a replica enabled again.
     - Serious
     - A valid flag per word and replica in flops is cleared at reset, on
       enable and when the frontier leaves the word. An invalid word reads as
       zero and takes its first write with a full mask. Ack bits outside the
       window from the frontier to the log end are dropped.
     - ``+test=stale``, run past two log laps and after each reset
   * - D3
     - Under full live load the header writes alternate between the two
       banks every other cycle. A commit read that meets a write waits a
       cycle and then meets the next one, so commits lock to one per two
       cycles and a backlog of 100 is still 100 after 400 cycles.
     - Serious
     - Commits N and N+1 sit in different header banks. The engine reads
       whichever lies in the bank not being written into one of eight header slots
       and releases one commit per cycle.
     - ``+test=backlog`` (a quorum replica held back 200 cycles, then the
       backlog drains under full live load)
   * - D4
     - With base 2000, next 2400 and replica 4 at 2050, a late duplicate ack
       with B = 1100 passes a check against next alone and, as a 10-bit
       offset, counts replica 4 for 2050 to 2123. At the 48-bit wrap a
       lagging ack reads as ahead, and a plain minimum picks a wrapped
       frontier as the base.
     - Serious
     - Every window check is a distance from the log base modulo 2^48, and
       the base is the lowest of the offsets from the previous base. The ack
       check was later refined by R3.
     - ``+test=stale`` (duplicate and stale acks, and stale acks at every
       distance up to 449 below the frontier), ``+test=wrap`` (starts 300
       below 2^48 and crosses the wrap)
   * - D5
     - With two contexts, replicas 1 and 2 ask for 512 records from 1150
       while next is 1200 and take both contexts. Replica 0, which holds the
       base at 1000, gets none and its acks stop, so ingress stops at 1512
       and the contexts wait for records that never come. In a second case a
       request waiting below the base is served after slot 488 was
       overwritten by record 1512.
     - Serious
     - A request is accepted for base ≤ first < L and its count is clipped
       to L minus first. Each replica parks one request, so its acks keep
       flowing. A parked request holds the base, is checked again when it
       gets a context, and reserves the context at the grant.
     - ``+test=gaps``, with the context count at its minimum
   * - D6
     - A ``QUORUM`` write applied at a core edge and followed by a cfg reset
       before BVALID can't be dropped without effect. During a core reset
       only AW and AR were held, so a W beat was accepted, and reopening from
       the reset port let an access in before the pipelined reset released
       ``rlu_regs``.
     - Serious
     - An access takes effect at the one core edge that samples it, and a
       later cfg reset only loses the response. AW, W and AR ready come from
       the reset leaf of ``rlu_regs``. An access caught by a core reset is
       answered with SLVERR. No register has a read side effect.
     - ``+test=resets`` (each reset in each cycle of a register transfer,
       and an access in the first cycle after each reset), ``+test=regs``
   * - D7
     - The sequencer keeps numbering through a core reset while next, base,
       frontiers and commit point return to constants. The first record then
       fails the continuity check for good, or the log reads full, or acks
       commit records that were never logged.
     - Serious
     - After a core reset ``ENABLE`` is 0 and the unit takes no record or
       ack until software writes the start sequence and sets ``ENABLE``.
       That seeds every pointer and marks every bitmap word invalid.
     - ``+test=resets`` (core reset in mid-traffic, restart at a new
       sequence with acks in flight)
   * - D8
     - VSS bumps offset by half a pitch in both directions leave 10 whole
       pads on the 240 x 192 um L, with none west of x = 42 over 16 mW of log
       banks. That gives about 2.1% of drop on VSS (an estimate scaled from
       1.64 W/mm2 over the L, not a grid run).
     - Serious
     - VSS bumps at (25 + 50i, 50 + 50j), which leaves 13 whole pads. Only
       pads wholly inside the L count, the M8 and M9 straps are sized for
       VSS, and static IR is run on each rail from the first floorplan on.
     - Static IR on VDD and VSS at the floorplan stage, recorded in ``runs/``
   * - D9
     - ``irq`` launched by a ``core_clk`` flop at 941 ps and captured on
       ``cfg_clk`` at 1,882 ps, with 847 ps outside, leaves 66 ps. That is
       less than clock-to-output and the port buffer, and the port isn't
       driven from its own clock.
     - Serious
     - ``irq`` is registered on ``cfg_clk`` in ``rlu_axil``, next to its pin.
     - The ``irq`` path in the placed timing report
   * - D10
     - An unaligned selective ack (B = 100) spans bitmap words 1 and 2 and
       needs two writes through one port.
     - Minor
     - Bit i of the bitmap means {B[47:6], i}, so a selective ack touches
       one word.
     - ``+test=loss``
   * - D11
     - With one free context, gap requests from two replicas in consecutive
       cycles are both granted against it.
     - Minor
     - The context is reserved in the cycle of the grant.
     - ``+test=gaps``
   * - D12
     - With commits held back for 1,024 cycles every frontier sits 512 above
       the base, and a 9-bit offset reads it as 0.
     - Minor
     - Offsets are 10 bits.
     - ``+test=backlog``
   * - D13
     - ``QUORUM`` = 0 commits records that no replica holds.
     - Minor
     - ``QUORUM`` = 0 stops commits and sets an error, as a quorum above the
       enabled count does.
     - ``+test=config``, ``+test=errors``
   * - D14
     - A live mask change between the two beats of a record sends half the
       record to a replica.
     - Minor
     - The mask is latched once per record.
     - ``+test=config``
   * - D15
     - With the log banks at y = 10 every bank pin is 16 nm off an M4 track.
       An outline sized at 52% from the frozen netlist ends above 52% once the
       clock tree and repair add 8 to 24% of cell area.
     - Minor
     - Macro origins sit on a 2.16 um grid, and the outline is sized so that
       the routed design sits at 52%.
     - Floorplan stage report (macro origins), utilization at the routing
       stage after RTL freeze
   * - R1
     - The frontier rule "B plus the run of ones at the bottom of its bitmap"
       counts records below B twice when B isn't 64-aligned. With the
       frontier at 64 and next at 100, a replica that holds 64 to 73 sends
       B = 70 with bits 0 to 9, and its frontier moves to 80 instead of 74.
     - Serious
     - The frontier moves to the lowest sequence at or above it that isn't
       held, by this ack or by stored bits, as the Epinal-RLU interface
       states under Acks and frontiers.
     - ``+test=model`` (the interface's worked example at the 48-bit wrap)
   * - R2
     - A replica that is disabled and enabled again finds its old bitmap
       words still valid, so bits from before the disable move its new
       frontier.
     - Serious
     - Disabling a replica clears its word flags and cancels its pending
       bitmap work and its parked gap request.
     - ``+test=stale`` (a replica enabled again after storing bits)
   * - R3
     - An ack whose base lay behind the log base read as far ahead under the
       modular distance and was rejected. A replica that keeps an old B while
       it fills that block's bitmap then never moves its frontier, so the
       last commits could hang.
     - Serious
     - B is taken as a signed distance from the log base. Only a base ahead
       of the log end L is rejected, and bits at or above the frontier are
       applied without error.
     - ``+test=stale`` (acks with B behind the log base release the last
       commits)
