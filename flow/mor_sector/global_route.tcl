# mor_sector before global route

source $::env(MOR_ROOT)/flow/common/tie_padding.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
