# ECO of the sector partition: the final database, DEF and netlist

read_db $::env(ECO_DATABASE_IN)
set block [ord::get_db_block]

global_connect
check_placement -verbose
write_db $::env(ECO_FINAL)/6_final.odb

foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $::env(ECO_FINAL)/6_final.def

# The netlist leaves out the cells without logic, as the frozen one does:
# fill, taps and diodes. Decap cells stay in it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(ECO_FINAL)/6_final.v
