# Global routing layers and reserves
# A gcell holds two met5 tracks, so the usual 20% reserve takes one of them, half the layer. Over a macro
# met5 is the only layer, and a repair buffer on each side of a bank then left two wires in a row where
# the router counted room for one (C0 trial runs 1 and 9). Met5 carries straight wires only, so it keeps
# its full count.
set_global_routing_layer_adjustment met1-met4 0.2
set_global_routing_layer_adjustment met5 0.0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
