source $::env(RFS_FLOW)/common/sram_antenna.tcl

# derate the crowded lower layers before the router sees them, to keep detailed routing short
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock nets of a level that asks for it on the upper layers, as its tree was estimated
if {[info exists ::env(RFS_CLOCK_LAYERS)]} {
  set_routing_layers -clock $::env(RFS_CLOCK_LAYERS)
}
