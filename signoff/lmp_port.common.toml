# Live-migration port, top level: modes, views and schemes shared by its configurations

# the partition's views; CI points this at the views of its own placement
[vars]
mig_views = "build/lmp_mig/abstract"

# modes
[[mode]]
name = "func_on"
sdc = ["constraints/func_on.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with models of their own; the kit's register file model has other ports than its views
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

# migration partition, hardened on its own supply
[[macro]]
name = "lmp_mig"
lef = "$mig_views/lmp_mig.lef"
gds = "build/lmp_mig/final.gds"
report = "build/mig_signoff/report.json"
lib = { slow = "$mig_views/lmp_mig_SS.lib", typical = "$mig_views/lmp_mig_TT.lib", fast = "$mig_views/lmp_mig_FF.lib" }

# test logic that the RTL lacks
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; scan_out is 0 in the RTL"

[[inserted]]
hold = { "ICGx1_ASAP7_75t_R/SE" = 0, "ICGx1_ASAP7_75t_SL/SE" = 0, "ICGx4_ASAP7_75t_L/SE" = 0 }
stage = "synthesis"
reason = "synthesis gates wide register enables with clock gates whose test enable follows test_mode; the repairs swap a gate on a tight enable to ICGx1_ASAP7_75t_SL, and the tree stage sizes the partition's clock gate u_pwr_ctrl/u_clock_gate/u_icg to ICGx4_ASAP7_75t_L, whose test enables are held the same way"

# inputs that the design does not read by specification
[[allow]]
what = "unread_input"
names = ["be_cq_data[64]", "be_cq_data[65]", "be_cq_data[66]", "be_cq_data[67]", "be_cq_data[68]", "be_cq_data[69]", "be_cq_data[70]", "be_cq_data[71]", "be_cq_data[72]", "be_cq_data[73]", "be_cq_data[74]", "be_cq_data[75]", "be_cq_data[76]", "be_cq_data[77]", "be_cq_data[78]", "be_cq_data[79]", "be_cq_data[80]", "be_cq_data[81]", "be_cq_data[82]", "be_cq_data[83]", "be_cq_data[84]", "be_cq_data[85]", "be_cq_data[86]", "be_cq_data[87]", "be_cq_data[88]", "be_cq_data[89]", "be_cq_data[90]", "be_cq_data[91]", "be_cq_data[92]", "be_cq_data[93]", "be_cq_data[94]", "be_cq_data[95]", "be_cq_data[112]"]
reason = "specification, section Completion entry: on be_cq_data the SQ head, SQ ID and phase fields (bits 64 to 95 and 112) are ignored, since the port writes its own"

# crossings between clk and ring_clk, and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside resets, each synchronised into both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.req_toggle*", "u_ring.u_regs.ack_toggle*"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.req_write*", "u_ring.u_link.req_addr", "u_ring.u_link.req_wdata", "u_ring.u_regs.rsp_rdata"]
reason = "request fields and read data, written with their toggle and held until the other side answers; sampled under an enable that follows that toggle's synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["mig_pwr_good"]
reason = "rail status from the board, an outside pin"

# power at the sustained workload
[power]
workload = "test=workload"
