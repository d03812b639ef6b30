# Crossings between clk and ring_clk, and asynchronous inputs

# Each crossing below is bounded to one clk period without the clock trees, so
# that a toggle or a held word settles well before it is sampled. Hold is not
# checked across it, because the two sides have no phase relation.
set crossing_bound 1111

# Ring request toggle, into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_ring/u_regs/u_req_sync/stage1/D]
# Skip hold, since the clocks have no phase relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_ring/u_regs/u_req_sync/stage1/D]

# Ring request fields, written with the toggle and held until the acknowledge
set request_fields [get_cells {u_ring/u_link/req_write* u_ring/u_link/req_addr* u_ring/u_link/req_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# Skip hold, since the clocks have no phase relation
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Acknowledge toggle, into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_ring/u_link/u_ack_sync/stage1/D]
# Skip hold, since the clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_pins u_ring/u_link/u_ack_sync/stage1/D]

# Read data, written with the acknowledge and held until the next request
set read_data [get_cells u_ring/u_regs/rsp_rdata*]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_data -to [get_clocks ring_clk]
# Skip hold, since the clocks have no phase relation
set_false_path -hold -from $read_data -to [get_clocks ring_clk]

# Outside resets, each into a reset synchronizer in both domains
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Skip hold, since the resets change with no relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Rail status from the board, into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports mig_pwr_good]
# Skip hold, since the board changes the pin with no relation to the clock
set_false_path -hold -from [get_ports mig_pwr_good]
