# Functional constraints with the core clock cut to 600 ps

source constraints/scu_func.sdc
create_clock -name clk -period 600 [get_ports clk]
