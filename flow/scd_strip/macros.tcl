# Strip bank row

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan::bank_row $block] row_west row_east bank_width bank_height

# Find the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $plan::bank_master} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    error "expected 4 banks of $plan::bank_master, found [llength $banks]"
}

# Align the row to the core's north edge on the row grid
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_height [expr {$row_height / double($dbu)}]
set bank_y [expr {$core_bottom + floor(($core_top - $core_bottom - $bank_height) / $site_height) * $site_height}]

# Place the banks west to east, pins facing south
set x $row_west
foreach bank $banks {
    place_macro -macro_name $bank -location [list $x $bank_y] -orientation R0
    puts [format "Bank %s at (%.3f, %.3f) R0" $bank $x $bank_y]
    set x [expr {$x + $bank_width + $plan::gap}]
}
