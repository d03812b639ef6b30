# Live-migration port, top level after the ECO of the unread request bits

include = ["signoff/lmp_port.limits.toml", "signoff/lmp_port.sources.toml", "signoff/lmp_port.common.toml",
  "signoff/lmp_port_eco.removed.toml"]
design = "build/lmp_port_eco/src/design.json"

# the patched RTL's netlist, and the released layout after the ECO
[files]
synth = "build/lmp_port_eco/synth.v"
odb = "build/lmp_port_eco/final.odb"
gds = "build/lmp_port_eco/final.gds"

# the released top's final database, of which only the patch's cells may go
[frozen]
start = "build/lmp_port/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]

# The patch's cells, as the dead-logic query counts them on the released top
# (scripts/dead_logic.py): 108 flops, 54 clamps, 108 gates, 54 inverters, 7
# leaf clock buffers and 4 tree loads. The hold buffers of the scan hops that
# the ECO closes go as well.
[[goal]]
figure = "cells_removed"
min = 335

# The scan chains are closed by moving connections and the ECO repairs
# nothing, so it adds no cell. Filler cells in the removed cells' sites are
# not counted.
[[goal]]
figure = "cells_added"
max = 0
