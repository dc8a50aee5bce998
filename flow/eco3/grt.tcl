# Release 1.3 top steps before global routing
# Release 2.0's steps (the antenna diodes at the strip boundary), then less of Metal2, Metal4
# and TopMetal1 held back from global routing.
source $::env(PROJECT_ROOT)/flow/l2/top_grt.tcl

# The vertical wires between the north band and the strips' and the ingress's pins run through
# the west column, and its rows at y 2,297 to 2,318 um are the 1.3 top's narrowest place: its
# first global route overflowed there by 50 units (flow/eco3/fastroute.tcl), and with the north
# band's cell-free columns (flow/eco3/band_cuts.tcl) by 12, in 13 gcells of that stretch
# (Metal2 7, Metal4 4, TopMetal1 1; runs/current-density-02). A region adjustment of that
# stretch alone changed every layer's capacity (TopMetal1 from 87,644 to 808,476 units) and
# ended with 22,000 overflows, so the layers' own adjustments are lowered here, in the global
# route's session, where they replace those of the floorplan: Metal2 holds back 5% (10% before),
# Metal4 and TopMetal1, 10% and 4% used, nothing.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
puts "eco3 grt: layer adjustments Metal2 0.05, Metal4 0.0, TopMetal1 0.0"
