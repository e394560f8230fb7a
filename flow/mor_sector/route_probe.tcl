# mor_sector global route on the placed database, to judge the floorplan's
# routability on met1 to met4 before the clock tree

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MOR_ROOT)/constraints/mor_sector.flow.sdc
source $platform/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -verbose -congestion_report_file $::env(PROBE_DIR)/congestion.rpt

estimate_parasitics -global_routing
puts "wns [format %.3f [worst_slack -max]]"
puts "tns [format %.3f [total_negative_slack -max]]"
