# mor_top global route of the placed design, for its congestion map

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_place.rpt -verbose
