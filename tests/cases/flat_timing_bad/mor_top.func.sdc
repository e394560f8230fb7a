# The functional constraints with clk cut from 12.475 ns to 5.0 ns; flat
# timing must fail setup on this.
source constraints/mor_top.func.sdc
create_clock -name clk -period 5.0 [get_ports clk]
