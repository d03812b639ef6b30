# Two flops with an unconstrained output

create_clock -name clk -period 1111 [get_ports clk]

# Delays on a and y, none on z
set_input_delay -clock clk 450 [get_ports a]
set_output_delay -clock clk 500 [get_ports y]
