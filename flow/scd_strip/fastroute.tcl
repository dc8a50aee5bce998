# Strip global routing layers

# Reserve room on the crowded lower layers
# The strip's row copy packs 3,072 registers, and with the hand-off pin cells and the tighter
# port budgets its horizontal gcells ran one to three tracks over on Metal3 at the common 50%
# reduction, which global routing could not clear in three rounds. At 40% the reserve still
# spreads the detailed router's work.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Route signals up to the top layer named for the level
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
