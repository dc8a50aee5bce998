# Release 2.0 top steps before global placement

# Cap the density under the sun tables and keep repair off the hand-off nets, as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd/pre_place.tcl

# Add the 1.1 spare clusters at their places, held there through placement
# The clusters go in with the design: the flops take the clock port and the scan enable, so
# that the tree builder clocks them and the stitching puts them in the top's chains.
set ::block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/eco_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/source_procs.tcl
source_procs $::env(PROJECT_ROOT)/flow/l2/strip_spares.tcl
source $::env(PROJECT_ROOT)/flow/scd/spares.tcl
puts "top_pre_place: [llength $eco_cells::added] spare cells in [expr {[llength $spare_places] / 3}] clusters"
