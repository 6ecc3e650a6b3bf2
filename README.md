# Epinal-RLU

Epinal-RLU is the replication and commit unit of an exchange sequencer chip.
It takes each sequenced record from the sequencer core, keeps it in a
512-record log, multicasts it live to six matching-engine replicas, takes
their selective acks and gap requests, replays what they missed, and releases
each record's commit, stamped with the chip's IEEE 1588 time, once a
programmable quorum of replicas holds it. The block is flat, runs at
1.0625 GHz on ASAP7 and has about 50,000 cells after synthesis and seven
SRAM macros on an L-shaped outline.

![Routed rlu](doc/layout.png)

The picture is painted from the final DEF of run R17 (`runs/r17_tree.rst`),
on the frozen outline. The inset shows 4.5 x 3.7 um of cells and wires.

**Status: signed off by `signoff` (SIGNOFF PASS), with two own checks
open.** Run R17 took R16's placement of the RTL of commit e2b383d through a
new clock tree (flow of commit e7439c0), detailed routing and the ECO in this
checkout at 8 threads. Its build folder held R16's stages, which R16 had
built from an empty folder, and the content stamps kept those up to
placement, whose inputs had not changed. `make signoff THREADS=8` at commit
7b432b5 ran the whole `signoff` configuration with the lock compared and
`--record`: `SIGNOFF PASS rlu: 28 passed`. Setup is met at +6.3 ps at SS,
hold at +0.9 ps at FF, clock slew at 37.6 ps at worst against 60, and data
slew, output budgets, port skew, IR, DRC, LVS, the die area goal, gate-level
simulation, coverage and mutants pass. Of the own checks, the floorplan,
scan shift, reset X and WNS correlation checks pass. The RC correlation
check fails (40.4% of nets within 10%, against 90%). The own clock report
misses its own plan for two macros' clock lead and reads 60.6 ps on one
clock gate's clock pin. Both are listed in `signoff/pending` and below.

## RTL freeze

The RTL is frozen at commit 6cbd523. After it, an RTL change needs a reason
from a report, a review or a failing test. The last changes before the freeze
(runs R04 and R05) were the ack lane's distance check, the reset of
`rtx_last`, and the gate enables of the retransmit queue.

One change came after the freeze (commit 2d925c5). The functions `pair` and
`lower` of `rlu_quorum` and `live` of `rlu_bitmap` are now `automatic`. As
static functions their arguments were shared by every call, and the
mutants check's front end gave `u_quorum.pair_low[99:80]` three drivers, so
it could not try its survivors (`runs/loop_trace.rst`). Yosys equivalence of
the changed modules against the old ones passed, and the ORFS netlist
differs only in its source attributes.

A second change came after the freeze (commit 72dbb68), for the setup miss
on the ack lanes (`runs/r10_rtl.rst`). Each lane now compares the next B
with the next frontier and the next log end a cycle early and keeps the
results in registers, so no ack takes an extra cycle. A k-induction proof
(`make lane-equiv`) shows every output of the new lane equal to the old
lane's in every cycle, and the bench got three tests for the mutants that
the new compares let through.

A third change followed for the paths that R11 still missed at global route
(commits b255525 to e2b383d, `runs/r12_rtl.rst`). The lanes now take the cut
at the log end and its offset from the base from registers that `rlu_ack`
loads once with their next values, so `u_ingress.log_end` launches no path
into a lane. The compares of B are built as kept trees with the accept at
the last gate, and the ingress forms its next ready for both outcomes beside
the ready register. The lane proof (`make lane-equiv`) and a Yosys proof of
the ingress (`make ingress-equiv`) pass and fail on their bad cases, and the
bench got three tests for the three new surviving mutants.

The outline that puts the routed design of R05 at 52% is:

| Figure | Value |
|---|---|
| Width x height (5:4) | 247.21 x 197.77 um |
| Notch (north-east) | x above 160.69 um, y above 118.66 um (86.52 x 79.11 um) |
| Bounding box | 48,890 um2 |
| Core of the L (1.08 um margin) | 41,090 um2 |

It is derived from the routed area of R05 (8,556 um2 of cells and taps and
12,811 um2 of macros, so 21,367 um2 at 52%) with the floorplan check's own
rule for the core. The tree and hold buffers of R05 are part of that area,
and a better tree needs fewer of them. R07, routed on this outline with
2,915 hold buffers against R05's 13,440, fills 51.0% of the L.

Runs up to R05 used the first cut of 240 x 192 um, on which the routed
design sat at 55.2%. From R06 the floorplan draws the outline above (the
height is 4/5 of the width, 197.768 um, so the bounding box is 48,890 um2).
The locked limits in `signoff/rlu.limits.toml`, which the project copies and
does not edit, hold it as the goal `die_area_um2` of 48,700 to 49,000 um2.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
R17's figures come from its sign-off run in `make signoff` at commit 7b432b5
(`runs/signoff.csv`), on the RTL of e2b383d (`runs/r17_tree.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 941.176 ps | +6.3 ps (R16: +0.8 ps) | R17 sign-off (7b432b5) |
| core_clk setup at TT | 941.176 ps | +105.7 ps | R17 sign-off |
| Output port budgets at SS | 0 ps slack | met, +83.7 ps at worst | R17 sign-off |
| Hold at SS and FF | 0 ps slack | +21.2 ps at SS, +0.9 ps at FF | R17 sign-off |
| Data slew | 320 ps | 285.2 ps at SS at worst | R17 sign-off |
| Clock slew | 60 ps | 37.6 ps at TT on 6,724 register clock pins (R16: 89.3 ps on one pin) | R17 sign-off |
| Port skew | 47.1 ps | 42.7 ps at SS | R17 sign-off |
| Live latency, port to port | at most 5 cycles | 4 | bench `latency`, R17 sign-off |
| Ack to its commit leaving | at most 12 cycles | 8 on the frontier lane, 12 through the bitmap pipeline | bench `latency` |
| Records | one per two cycles | 2.0 cycles per record | bench `workload` |
| Retransmit under full live load | a beat per two cycles | 1.0 cycle per beat | bench `workload` |
| Cells | about 47,000 (ceiling 94,000) | 52,946 after synthesis, 65,016 placed and routed (2,016 hold buffers at global route) | R17 |
| SLVT share | at most 35% of cells | 24.9% routed, after the ECO's swaps | R17, `check_floorplan.tcl` |
| Utilization of the L | 52% routed | 51.4% | R17, `check_floorplan.tcl` |
| Outline (goal `die_area_um2`) | 48,700 to 49,000 um2 | 48,890 um2 | R17 sign-off |
| Static IR drop | at most 2% per rail | 1.22% on VSS, 0.97% on VDD, at 88.2 mW | R17 sign-off |
| Routing, DRC, LVS | clean | router 0 violations, routing check passed; drc and lvs passed | R17 sign-off |
| Coverage | 90% of lines and branches | passed | R17 sign-off |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 95% (survivors listed in `doc/verification.rst`) | R17 sign-off |
| Gate-level simulation | every run, four starts, both netlists | passed | R17 sign-off |
| Scan shift through every chain | every bit | 8 chains, 6,724 flops, no mismatch on the final netlist | R17, `scan_shift.py` |
| No unknown control output after reset | four-state | passed on the RTL and the final netlist | R17, `reset_xcheck.py` |
| RC after global route against extraction | 10% on 90% of nets over 20 um | 40.4% of 7,686 nets (open) | R17, `rc_correlation.py` |
| Post-global-route WNS against sign-off | within 25 ps | -5.3 against +6.3 ps, 11.6 ps apart, across the ECO's 35 swaps | R17, `wns_correlation.py` |
| Clock tree (own report) | port skew 47.1 ps, clock slew 60 ps, macro lead 60 +- 15 ps, cfg_clk within 15 ps | on sign-off's extraction of R17: port skew 42.7 ps and cfg_clk (+10.0 ps at SS, -5.0 at FF) pass; log bank 2's lead (82.5 ps), header bank 1's (44.4 ps) and one clock gate's pin (60.6 ps at TT) miss, open | R17, `clock_report.tcl` |
| Protocol models | clean, under 5 minutes each | both clean, 4 min 41 s together | `make model` |

## Open items

- R16's clock slew miss (89.3 ps at TT on one `log_end` register) is met in
  R17: the tree stage now groups the `log_end` launch registers by distance
  in both coordinates, so none lies more than 9.0 um from its leaf buffer.
  cfg_clk is now aimed at core_clk's mean, and its balance passes the own
  report (`runs/r17_tree.rst`).
- Setup at SS is +6.3 ps in R17. Its worst paths run from the ack inputs
  through the hold cells that global route's input hold margin adds, which
  the ECO moves one flavour faster where hold allows (16 cells in R17).
- An ECO with cells and an incremental detailed route was tried on R15 with
  2 hold buffers and 4 nets: the router still took pin access for the whole
  die and a first pass over it, at 27.7 GB when it was stopped
  (`runs/eco_stage.rst`). It stays outside the main line.
- The own clock report, read on sign-off's extraction of R17, misses its own
  plan for two macros' clock lead (log bank 2 and header bank 1, at 82.5 and 44.4 ps at SS
  against 60 +- 15), and it reads 60.6 ps at TT on one clock gate's clock
  pin (`u_catchup.g_entry[0].u_entry_gate.u_icg`), which sign-off's clock
  slew check, judged on register clock pins, does not count. The tree stage
  balances on the placement estimate, which reads long clock wires slower
  than the extraction, and it measures a hung gate's wire to the nearest pin
  of its tap net rather than to the driver (`runs/r17_tree.rst`). Sign-off's
  timing of every macro path passes.
- R11's port skew miss came from its ECO, whose hold step had slowed seven
  clock buffers; the ECO now keeps every cell that drives a clock net out of
  its swaps (`runs/r11_pin_registers.rst`, `runs/r14_route.rst`).
- The ECO stage swaps threshold flavours only (`runs/eco_stage.rst`). Its
  sessions destroy the wires of the nets that they touch, so the swaps are
  carried onto the routed database by odb in a stage of their own. The
  sizing and buffering ECO with incremental routing (`make eco-reroute`) has
  not completed a run.
- The fitted layer RC gives 40.4% of nets within 10% on R17 (38.7% on R16),
  against 90%. Three attempts are recorded in `doc/correlation.rst`:
  per-layer factors fitted to the kit's extraction rules, a factor for each
  class of layer, length and fanout fitted on R16's own nets (41.3%), and
  the CUGR global router (28.7%). The spread of single nets stays.
- `repair_timing -setup` crashed without `-verbose` in three trials, and stops
  gaining after about 250 iterations, so the stages cap it at 600.
- Two mutants survive (29 of 30 and 19 of 20 are caught, on R11's RTL and on
  R14's). `doc/verification.rst` gives why each changes nothing the
  specification defines. The bench's B
  channel hold rule is reached only by the case in `tests/cases/`.
- The protocol messages model is cut down to run within five minutes, and
  `doc/protocol_model.rst` lists what it leaves out.
- Macro timing and power rest on the kit's typical-only SRAM views and the
  specification's power estimates, so those figures are estimates. The kit
  has no layout for the SRAM macros, so they are empty cells in the GDS and
  sign-off checks them as black boxes.
- CI passed in 17.9 minutes (1,073 s) at the landing of commit 2c6e977,
  within the 20 minutes it should keep to (at 5fb4fff it had taken 21.6
  minutes). The power grid's connectivity check (`check_power_grid`, about
  190 s on one core) is a stage of its own (`make pdn-check`), which CI runs
  on one core beside global placement, and global placement takes the other
  cores up to 14. A dry run of `.ci/run` at commit 1804889 from a clean clone
  with an empty HOME, on this machine with nothing else running, passed in
  16.3 minutes (980 s): synthesis 164 s, floorplan and grid 42 s, global
  placement 619 s with the grid check beside it (162 s), early sign-off
  132 s. Timing-driven global placement remains the longest step, and three
  placement changes tried on R09's netlist saved too little (the unscaled
  wire estimate, virtual repairs, and one reweighting instead of two).
- R17's sign-off is the run inside `make signoff THREADS=8` at commit 7b432b5.
  Before it, sign-off's clocks check was run alone (`--only clocks`, its own
  folder) on the same database. It failed only on the pending row for clock
  slew, under which nothing failed any more, so 7b432b5 removed that row. A
  first `make signoff` at 73ef131, which still held the row, was stopped
  during its sign-off run. `make signoff` ends with status 1, because
  `rc_correlation.py` fails, as listed.

## Release 1.0

Release 1.0 hands off R17: the final database, GDS and views that
`make final` and `make views` built at commit e7439c0 (the stages from the
clock tree on; the stage stamps kept R16's synthesis and placement, whose
inputs no later commit changed), signed off by `make signoff` at commit
7b432b5 with the figures above. Its
verdict is `SIGNOFF PASS`. `signoff run signoff/rlu.toml --release -j 12`
then ran at commit 5034004 on the same database, in a folder of its own,
without `--record`: `SIGNOFF PASS rlu: 29 passed` (the record check compared
`runs/signoff.csv` and passed). The own RC correlation check and the own
clock report stay open, as listed. It replaces the release 1.0 text that handed off R16; no tag of that
name exists in this repository.

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/rlu.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, with the grid's connectivity check
beside global placement, then `signoff run --early` on the placed database and
the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | technology set-up from the kit, then ORFS synthesis at the WC corner |
| `make pdn`, `make pdn-check`, `make ir-floorplan` | floorplan, scan flops and power grid; the grid's connectivity check; static IR at the floorplan (outside CI's path) |
| `make gpl` | the retransmit output and ingress ready registers set beside their pins, global placement and scan stitching |
| `make place` | detailed placement, repair and the placed timing report |
| `make cts-tree`, `make clock-report`, `make cts-setup`, `make cts` | clock trees, macro clock buffers and cfg_clk balance; the own clock report; chains stitched again and setup repair at SS; hold repair at SS and FF |
| `make grt-setup`, `make grt`, `make route` | global routing with setup repair at SS; hold repair at SS and FF; detailed routing on M2 to M7 |
| `make eco` | timing ECO on the routed database by flavour swaps alone: setup at SS, then hold at FF, on the route's extracted wires, carried onto the routed database by odb with no routing |
| `make eco-report`, `make eco-reroute` | extracted timing of the routed and the ECO database; the sizing and buffering ECO with incremental routing, outside the main line |
| `make lane-equiv`, `make ingress-equiv` | the ack lane's equivalence proof against the lane of c081d0c, and the ingress's against that of 3ee426e, each with its case that must fail |
| `make final` | fill, final database, DEF, netlists and the GDS |
| `make views`, `make check-views-case` | every hand-off view under `build/views/`, read back; the readback on its bad cases |
| `make picture` | `doc/layout.png` from the final DEF |
| `make check-routed`, `make scan-shift`, `make reset-xcheck` | the own checks on the final database and netlist |
| `make rc-correlation`, `make wns-correlation` | the correlation checks, after a whole sign-off run |
| `make check-cases` | every own check on its bad case, which must fail |
| `make bench`, `make function` | the testbench, and the function checks of CI |
| `make model` | the Murphi protocol models (outside CI, needs `rumur`) |
| `make signoff` | everything from a clean checkout to GDS and views, the whole sign-off run, then the own checks |

Every stage keeps its database under `build/` and runs again only when the
content of its inputs changes. `THREADS` sets the thread count (default 8).

## Hand-off views

`make views` writes the views of rlu from the final database into
`build/views/`, then reads each one back with the tool that takes it and
fails if any view can't be read cleanly. The integration notes
(`doc/integration.rst`) give the outline, pins, grid, clocks and budgets that
go with them.

| File | View | Corner |
|---|---|---|
| `rlu.gds` | layout, a copy of the final GDS | all |
| `rlu.lef` | abstract with pins on their layers, supply pins on the M9 straps, the L blocked on every layer and the notch open | all |
| `rlu.v`, `rlu_pg.v` | final netlist without and with supply pins | all |
| `rlu_SS.spef`, `rlu_FF.spef` | extracted parasitics, one session a corner | SS, FF |
| `rlu_SS.lib`, `rlu_FF.lib` | timing model of the func mode, one session a corner | SS, FF |
| `rlu_func.sdc`, `rlu_shift.sdc` | each mode's constraints as one file | all |

The readback checks that the GDS has the DEF's L outline and nothing in the
notch, that OpenROAD links a one-instance wrapper (`tests/cases/views_wrapper.v`)
against the LEFs and each corner's Liberty with matching pin names, that the
LEF's obstructions describe the L and leave the notch and the 80 `ptp_time`
pins on its edges open, that the netlist with supplies links with every
supply pin on VDD or VSS, and that OpenSTA times the netlist with each
corner's SPEF in both modes with no warning and every loaded driver
annotated. `make check-views-case` shows it failing on a SPEF without one
net, a LEF without one pin and a LEF blocked over the notch.

Some figures are estimates. The SRAM macros have typical-only Liberty,
derated by 10% at both corners, and no power. The kit has one set of
extraction rules, so the SS and FF SPEFs carry the same values. The timing
models were written without a driving cell, and on R05 they differed from
flat timing by about 20 to 45 ps at the port budgets, optimistic on inputs
and pessimistic on outputs, so a top should confirm its hold paths by flat
timing. The views leave out a timing model of the shift mode, a typical
corner, power and noise views and antenna data. The SDCs source
`/opt/signoff/sdc.tcl` and name internal registers, so they time the block
itself and are not a top's constraints.

## Tools

The project needs the installed `signoff` command, OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its asap7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, and
`rumur` (Debian package) for `make model`. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and of the clock gate cell, and the testbenches of the scan shift and reset checks |
| `model/`, `tb/` | reference model and self-checking testbench |
| `formal/` | Murphi models of the protocol and of the ack pipeline |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | technology set-up generator, synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill, GDS and view stages |
| `scripts/` | stage runner, CI script, and the own checks (floorplan, scan shift, reset, RC and WNS correlation) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, microarchitecture, protocol model, verification plan and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | deliberately broken inputs that the project's own checks must reject |
