# mor_top, layout flow (functional clocks, scan enable and test mode free)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# cfg_clk
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.375 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays get 10% either way.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# scan_en and test_mode have no case analysis here, so the flow times and
# repairs the shift paths, the scan enable tree and the test bypasses at the
# functional periods.

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# west edge: sector links
set links [get_ports {sl_first sl*_data[*] sl*_valid sl*_crossing[*]}]
set_input_delay {*}$core_outside -max 5.0 $links
set_input_delay {*}$core_outside -min 0.0 $links

# east edge: results
set results [get_ports res_*]
set_output_delay {*}$core_outside -max 5.6 $results
set_output_delay {*}$core_outside -min 0.0 $results

# north edge: register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 25.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 25.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# south edge: scan, chains 0 to 10 on clk and chain 11 on cfg_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_outside -max 5.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_outside -max 5.6 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$cfg_outside -max 25.0 [get_ports scan_in[11]]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports scan_in[11]]
set_output_delay {*}$cfg_outside -max 25.0 [get_ports scan_out[11]]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports scan_out[11]]

# rst_n and cfg_rst_n are asserted asynchronously and released through
# synchronizers of their own clock, so no recovery check against a clock
# applies. Their paths to the clear pins, and in test mode through the
# synchronizer bypass to data pins, are bounded by one clk period, the
# shorter clock, instead. The input delays only give those paths a start.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The resets are aligned to no clock, so they get no hold check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# test_mode changes only while rst_n is low, with two clk edges on either
# side, and both sign-off modes hold it by case analysis. Here it is bounded
# like the resets, by one clk period to every register that it reaches. Its
# delay counts from the clock's edge at the pin, not from the tree, because
# the bound ignores the capture clock's latency. Counted from the tree, the
# path into the register port's reset bypass came out 2.25 ns short after
# the tree and took repair that neither mode needs.
set_input_delay -clock clk 0.0 [get_ports test_mode]
set_max_delay 12.475 -ignore_clock_latency -from [get_ports test_mode]
# A static pin that changes under reset, so no hold check.
set_false_path -hold -from [get_ports test_mode]

# scan_en reaches the cfg_clk flops of chain 11 from a delay that counts
# from the clk tree's mean arrival, so its bound into them keeps the capture
# clock's latency as well. The crossing bound below would leave it out.
set_max_delay 12.475 -from [get_ports scan_en] -to [get_clocks cfg_clk]

# The register port crosses from clk to cfg_clk through the two-stage
# synchronizer of the done level, and the read data is held stable while it
# settles. Each path is bounded by one clk period, well inside the two
# synchronizer cycles.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# clk and cfg_clk have no phase relation, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# The request level crosses from cfg_clk to clk through its own synchronizer,
# with the held address, data and write enable stable behind it; bounded as
# above.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# No phase relation in this direction either, so no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# transition limit
# The SRAM's address and mask pins have a 0.04 ns limit that no cell meets
# at ss. The timer takes a transition limit only for the design, its clocks
# and its ports, not for one pin, so sign-off holds these pins to the design
# limit below, and the flow's copy of the SRAM view holds them to 0.10 ns,
# which a buf_8 beside the pin meets (0.045 ns into the pin alone). 0.75 ns
# is 6% of the clk period and is met by the kit's cells at ss after repair.
set_max_transition 0.75 [current_design]
