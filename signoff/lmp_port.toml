# Live-migration port, top level

include = ["signoff/lmp_port.limits.toml", "signoff/lmp_port.sources.toml", "signoff/lmp_port.common.toml"]
design = "design.json"

[files]
synth = "build/lmp_port/synth.v"
odb = "build/lmp_port/final.odb"
gds = "build/lmp_port/final.gds"
