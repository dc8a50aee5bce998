# Release 1.3 top: global routing layers of the ECO's route of the whole top

# Route as the 1.3 top's base route does, with half as much of Metal2 held back
# The ECO's repair and clock balance add cells in the west column beside strip 0, and its
# global route with 10% of Metal2 held back ended one track over in each gcell of a row across
# that column (y = 2,412 to 2,419 um), with an aclk net pushed into the gcell on the strip's edge.
# Holding back 5% gives each 7.2 um gcell about one more vertical track; a global route of the
# ECO's database so ended with no overflow.
source $::env(PROJECT_ROOT)/flow/scd/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.05
