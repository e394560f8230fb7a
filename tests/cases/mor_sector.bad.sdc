# mor_sector constraints with two faults that check_constraints.tcl must find:
# a port pattern that matches nothing, and outputs without a delay
create_clock -name clk -period 12.475 [get_ports clk]
set_input_delay -clock clk 7.0 [get_ports {in_dta* thr_* rst_n scan_en scan_in[*]}]
