# Synthesis of one level: gatesyn tools/synth.tcl top=NAME out=DIR sdc=FILE rtl=FILES [blackbox=MODULES] [macro_libs=FILES] [macro_lefs=FILES] [threads=N]

set options {blackbox {} macro_libs {} macro_lefs {} threads 1}
foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> name value]} { error "synth.tcl: expected name=value, got '$word'" }
  dict set options $name $value
}
foreach name {top out sdc rtl} {
  if {![dict exists $options $name]} { error "synth.tcl: $name= is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# libraries
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cells {*}[dict get $options macro_libs]
read_lef $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef {*}[dict get $options macro_lefs]
flow_source $platform/setRC.tcl

# Enable flops are barred because their scan twin (sedfxtp) costs twice the
# delay of a mux in front of sdfxtp, and the scan swap maps one family only.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
}
set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# register rules
# Registers keep their names and polarity and none is merged, so the scan
# swap, the sign-off's RTL check and the equivalence proof pair them one to one.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers
set_clock_gating -off

# design
set rtl_options {}
foreach module [dict get $options blackbox] { lappend rtl_options -blackbox $module }
read_rtl -top $top -ignore_assertions {*}$rtl_options {*}[dict get $options rtl]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

synthesize -stages $out/stages

# reports and netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/$top.v
