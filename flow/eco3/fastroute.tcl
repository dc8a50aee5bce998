# Release 1.3 top global routing layers

# Route as the 1.0 top does, with more of Metal2 held open
# The 1.3 top's first global route overflowed by 50 units in the west column beside strip 0,
# each in a gcell one track over its capacity, where the vertical wires between the north band
# and the strips' and the ingress's pins run. A density cap on that column moved its cells away
# and lengthened those wires (155 units). Holding back 10% of Metal2 in place of 20% gives each
# 7.2 um gcell about one and a half vertical tracks more.
source $::env(PROJECT_ROOT)/flow/scd/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.10
