# mor_sector, scan shift mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is on throughout this mode, so every scan flop takes its scan
# input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# transition limit
# The same design limit as at the top, so that flat timing across the two
# levels holds every net to one value.
set_max_transition 0.75 [current_design]

set outside [at_mean_arrival clk]

# west edge: link, thresholds, reset
set west_inputs [get_ports {in_* thr_* rst_n}]
set_input_delay {*}$outside -max 7.0 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# east edge: lookup requests
set east_outputs [get_ports out_*]
set_output_delay {*}$outside -max 6.0 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# scan
set_input_delay {*}$outside -max 7.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
