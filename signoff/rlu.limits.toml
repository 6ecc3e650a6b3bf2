# Epinal-RLU specification limits: replication and commit unit, flat, ASAP7

kind = "block"
kit = "asap7"

# planned size from the requirements: about 47,000 cells
cells = 47000

# cfg_clk is core_clk divided by two, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates; the kit has no SRAM power
[power.macro_mw]
fakeram7_256x256 = 8.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# functional port budgets
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ack*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ptp_time*"
modes = ["func"]
input_ns = [0.0, 0.329]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "live_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rtx_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmt_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.847]
output_ns = [0.0, 0.847]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.847]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# resets, scan ports and clocks in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the bench
[[goal]]
figure = "bench_cycles_per_record"
max = 2.0

[[goal]]
figure = "bench_cycles_per_rtx_beat"
max = 2.0

[[goal]]
figure = "bench_live_latency_cycles"
max = 5

[[goal]]
figure = "bench_commit_latency_cycles"
max = 12

# outline fixed at RTL freeze: 247.21 x 197.77 um (5:4) less the north-east notch of 35% by 40%,
# which puts the routed design at 52% of the L; the bounds allow the die edges to snap to the site grid
[[goal]]
figure = "die_area_um2"
min = 48700
max = 49000
