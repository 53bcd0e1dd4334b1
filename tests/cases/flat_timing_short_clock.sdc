source constraints/mcfe_port.sdc

# CLOCK CUT TO 400 PS
create_clock -name clk -period 400 [get_ports clk]
set_propagated_clock [get_clocks clk]
