# Release 1.3 top steps before global placement

# Place the spare clusters and cap the density under the sun tables, as release 2.0 does
source $::env(PROJECT_ROOT)/flow/l2/top_pre_place.tcl

# Thin out the west column beside strip 0
# The repair's logic pushed the DEM loader and the register file into the west column beside
# strip 0, at 60 to 78% of its rows, and global routing overflowed there (50 units, all within
# x < 200 um and y = 2,200 to 2,500 um), since the DEM and hand-off wires to the strips run north
# and south through that column. A soft partial blockage caps the placer's density in it at
# 40%, as under the sun tables.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan::strip_origin $block 0] strip_x strip_y
lassign [plan::master_size $block $plan::strip_master] strip_width strip_height
set core [$block getCoreArea]
set box [list [$core xMin] [expr {round($strip_y * $dbu)}] [expr {round(($strip_x - $plan::halo_x) * $dbu)}] \
    [expr {round(($strip_y + $strip_height) * $dbu)}]]
set column [odb::dbBlockage_create $block {*}$box]
$column setSoft
$column setMaxDensity 40
puts "Partial blockage at 40% over [lmap value $box {expr {$value / double($dbu)}}]"
