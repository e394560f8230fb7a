# mor_top views for chip integration: the abstract LEF and one corner's
# Liberty model of the routed top. Run once a corner (VIEW_CORNER slow,
# typical or fast), because with several corners loaded every model would get
# the slow clock-to-output.

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(VIEW_CORNER)
set libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $cells/[dict get $libraries $corner]

# macros: the SRAM's typical view at every corner, the partition's own
read_liberty $::env(VIEW_SRAM_LIB)
read_liberty $::env(VIEW_SECTOR_DIR)/mor_sector_$corner.lib
read_db $::env(VIEW_DATABASE)

# The ports' driving cell would be counted into every arc of the model, so
# the model is written from the functional constraints without it.
set in [open $::env(MOR_ROOT)/constraints/mor_top.func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $in] {}]
close $in
set view_sdc $::env(VIEW_DIR)/mor_top_views.sdc
set out [open $view_sdc w]
puts $out $constraints
close $out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Wires are extracted with the kit's rules for the corner: maximum RC at the
# slow corner, minimum at the fast one.
set rc {slow max typical nom fast min}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc $corner].calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $::env(VIEW_DIR)/mor_top_$corner.spef
write_spef $spef
read_spef $spef

write_timing_model -library_name mor_top_$corner $::env(VIEW_DIR)/mor_top_$corner.lib

# The top routes on met1 to met5, so the abstract blocks every layer over its
# outline apart from the pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mor_top.lef
}
