set_global_routing_layer_adjustment M2-M5 0.25

# the supply straps already take a third of M6
set_global_routing_layer_adjustment M6 0.05

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
