# Global routing layers

# Reserve room on the crowded lower layers
# Heavier reductions on Metal2 and Metal3, where cell pins crowd, spread the detailed
# router's work and cut its run time.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Route signals up to the top layer named for the level
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
