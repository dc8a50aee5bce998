# Top global routing layers

# Reserve a little room on each layer
# The strips' reductions (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left 26,800 overflow units
# at the top, nearly all in the north band's west end, where the sun tables leave only the rows
# under their pins and Metal5 over them for the traffic between the west column and the rest of
# the band. The top's logic is sparse elsewhere, so the detailed router needs little room held
# back.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05

# Route signals up to the top layer named for the level
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
