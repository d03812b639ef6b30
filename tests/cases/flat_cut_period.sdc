# Functional mode with clk cut to 400 ps

# Read the functional constraints, then define clk again on a period that no
# path of the design meets, keeping every delay and exception tied to it
source constraints/func_on.sdc
create_clock -name clk -period 400 [get_ports clk]
