# Live-migration port, top level

kind = "block"
kit = "asap7"

# twice the top level's own planned 41,000 cells
cells = 82000

[timing]
max_delay_ns = 1.111

# clocks
[[timing.clock]]
name = "clk"
modes = ["func_on", "func_off"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func_on", "func_off"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fabric side, west edge
[[timing.port]]
name = "fab_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# back end, east edge
[[timing.port]]
name = "be_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# peer migration stream, north edge
[[timing.port]]
name = "peer_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register ring, north edge, on ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out*"
modes = ["func_on", "func_off"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets, test and power control, where they are timed
[[timing.port]]
name = "*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# 3% per rail at 1.25 times the workload's power is 2.4% at that power,
# because static drop is linear in current. The drops of the two levels add
# on VSS and VDDM: 1.8% here and 0.6% in lmp_mig, shared by the levels'
# measured power (about 40 of 55 mW at the top, 15 mW in the partition).
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates from the specification
[power]
mode = "func_on"
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeregfile_128x64 = 2.0 }

# sustained rates, completion latency and snapshot time
[[goal]]
figure = "bench_capsule_cycles"
max = 2.0

[[goal]]
figure = "bench_completion_cycles"
max = 2.0

[[goal]]
figure = "bench_completion_latency"
max = 6

[[goal]]
figure = "bench_snapshot_cycles"
max = 599

# outline fixed at RTL freeze: 259.2 x 162.0 um, 1.6:1 at 53% flat
# utilization of the placed area of both levels (41,990.4 um2)
[[goal]]
figure = "die_area_um2"
max = 41991
