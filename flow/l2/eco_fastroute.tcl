# Release 2.0 top: global routing layers of the ECO's route of the whole top

# Route as the 2.0 top's base route does, with none of Metal2 held back
# The 2.0 ECO's repair and clock balance add 744 cells, most of them in the west column beside
# strip 0, and its global route with 5% of Metal2 held back (flow/l2/fastroute.tcl) ended one
# unit over in each of 12 gcells of a row across that column at y = 2,196 to 2,210 um (Metal2 7,
# Metal4 5; runs/top-l2-03), as the 1.3 ECO's route did with 10% before it took 5%.
source $::env(PROJECT_ROOT)/flow/scd/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.0
