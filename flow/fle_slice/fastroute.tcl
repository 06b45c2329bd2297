set_global_routing_layer_adjustment M2-M5 0.25

# The rails on M2 and the straps on M5 and M6 already take their tracks out of those
# layers' capacity as blockages, so less is kept back there.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
