# Reads one mode's SDC on a netlist and fails on anything that the timer
# could not apply or left untimed: sta check_constraints.tcl, with CHECK_LIBS,
# CHECK_NETLIST, CHECK_TOP, CHECK_SDC and CHECK_LOG in the environment

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

log_begin $::env(CHECK_LOG)
read_sdc -echo $::env(CHECK_SDC)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
log_end

set in [open $::env(CHECK_LOG)]
set text [read $in]
close $in
# check_setup reports each finding (unclocked registers, unconstrained
# endpoints, loops, clocks) as a warning, as does read_sdc for a name that
# matches nothing.
set problems [regexp -all -line -inline {^.*(?:Warning|Error).*$} $text]

foreach line $problems { puts "FAIL  $line" }
if {[llength $problems]} {
  puts "check_constraints: $::env(CHECK_SDC): [llength $problems] problems"
  exit 1
}
puts "pass  $::env(CHECK_SDC)"
