# Migration partition

include = ["signoff/lmp_mig.limits.toml", "signoff/lmp_mig.sources.toml"]
design = "designs/lmp_mig.json"

[files]
synth = "build/lmp_mig/synth.v"
odb = "build/lmp_mig/final.odb"
gds = "build/lmp_mig/final.gds"

# modes; the partition is off in the top's func_off
[[mode]]
name = "func_on"
sdc = ["constraints/lmp_mig/func_on.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmp_mig/shift.sdc"]

# port budgets derived from the top's
[[timing.port]]
name = "peer_*"
modes = ["func_on"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in"
modes = ["func_on"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out"
modes = ["func_on"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func_on"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "peer_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# shadow SRAMs, and the top's register file that the bench simulates, with models of their own
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]
lib = { slow = "build/views/sram/fakeram_256x128.lib", typical = "build/views/sram/fakeram_256x128.lib", fast = "build/views/sram/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]
lib = { slow = "build/views/sram/fakeram_256x64.lib", typical = "build/views/sram/fakeram_256x64.lib", fast = "build/views/sram/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { slow = "build/views/sram/fakeregfile_128x64.lib", typical = "build/views/sram/fakeregfile_128x64.lib", fast = "build/views/sram/fakeregfile_128x64.lib" }

# test logic that the RTL lacks
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and chain 7 stitched after placement; scan_out is 0 in the RTL"

[[inserted]]
hold = { "ICGx1_ASAP7_75t_R/SE" = 0 }
stage = "synthesis"
reason = "synthesis gates wide register enables with clock gates whose test enable follows test_mode"

# power at the top's sustained workload
[power]
workload = "test=workload"
