# Live-migration port, scan shift

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Case analysis
# Hold test mode on, which forces the partition on, unclamped and out of reset
set_case_analysis 1 [get_ports test_mode]
# Hold the scan flops on their chain inputs while shifting
set_case_analysis 1 [get_ports scan_en]
# Hold the resets off and the rail good, as the tester and the board do
# throughout shift. Their 4000 ps outside budget would otherwise break the
# crossings' one-cycle bound from these asynchronous inputs.
set_case_analysis 1 [get_ports {rst_n ring_rst_n mig_pwr_good}]

# Drivers and derates
source constraints/drivers.tcl
source constraints/derates.tcl

# Load every output
set_load 5 [all_outputs]

# Count each budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Ports of the ring domain, chain 6 among them
set ring_in [get_ports {ring_in_data* ring_in_frame ring_rst_n scan_in[6]}]
set ring_out [get_ports {ring_out_data* ring_out_frame scan_out[6]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Ports of the clk domain
set clk_in [get_ports -filter "direction == input" {fab_* be_* peer_* rst_n mig_pwr_good scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7]}]
set clk_out [get_ports -filter "direction == output" {fab_* be_* peer_* mig_pwr_en scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[7]}]
set_input_delay {*}$clk_outside -max 4000 $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max 4000 $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

# Crossings
source constraints/crossings.tcl
