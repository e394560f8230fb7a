# mor_top after global placement: scan chains, SRAM pin buffers, regions
# released

source $::env(MOR_ROOT)/flow/common/scan.tcl
source $::env(MOR_TOP_FLOW)/scan_chains.tcl

stitch_top_chains $::env(MOR_SECTOR_CHAINS) $::env(MOR_SCAN_SEGMENTS) $::env(RESULTS_DIR)/scan_chains.txt
source $::env(MOR_TOP_FLOW)/sram_buffers.tcl

# the port buffers of the chains join the supplies
global_connect

# The regions only steer global placement. Legalization keeps every cell
# that is not a member out of a region, so the buffers of later repairs and
# of the clock tree stood at the region's edge, up to 330 um from their
# loads, with clock-pin slews up to 0.48 ns. The members stay where global
# placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
