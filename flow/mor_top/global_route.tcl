# mor_top before global route

source $::env(MOR_ROOT)/flow/common/tie_padding.tcl

set_routing_layers -signal met1-met5 -clock met3-met5

# met5 keeps all its tracks. It carries no cell pins, and between the
# straps a gcell row holds only two met5 tracks, so the usual 20% reserve
# took one of them away over the SRAMs and in the channels.
set_global_routing_layer_adjustment met1-met4 0.2
set_global_routing_layer_adjustment met5 0.0
