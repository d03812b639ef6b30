# Migration partition, on the switched supply

kind = "block"
kit = "asap7"

# twice the partition's planned 7,000 cells
cells = 14000

# clocks
[[timing.clock]]
name = "clk"
modes = ["func_on"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# 0.6% of the 2.4% that VSS and VDDM may drop at the workload's power
# across both levels; the top takes 1.8%
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates from the specification
[power]
mode = "func_on"
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }
