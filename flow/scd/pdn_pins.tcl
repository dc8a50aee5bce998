# Top supply pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_layer [$tech findLayer TopMetal2]

# Give TopMetal2 back its preferred direction
$top_layer setDirection HORIZONTAL

# Take out the blockages that stopped the band's TopMetal1 straps under the north taps
# They served the grid generator alone; the router may use TopMetal1 there.
if {![info exists ::scd_strap_cuts] || [llength $::scd_strap_cuts] != 5} {
    error "expected the grid's 5 TopMetal1 strap cuts under the north taps"
}
foreach obstruction $::scd_strap_cuts {
    odb::dbObstruction_destroy $obstruction
}
puts "Removed [llength $::scd_strap_cuts] TopMetal1 strap cuts after the grid"

# Find the taps
# A tap is a TopMetal2 box at least 20 um wide that reaches the north or south die edge;
# straps are narrower.
set tap_min_width [expr {round(20.0 * $dbu)}]
set taps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
                continue
            }
            if {[$box getDX] < $tap_min_width} {
                continue
            }
            if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
                lappend taps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[llength $taps] != 10} {
    error "expected 10 supply taps, found [llength $taps]"
}

# Make the taps the block's only supply pins
# The grid generator gives every strap that reaches the die edge a pin; supply enters only at
# the taps, so those pins go.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
foreach tap $taps {
    lassign $tap net_name x0 y0 x1 y1
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    puts [format "Supply pin %s TopMetal2 centre (%.2f, %.2f)" $net_name \
        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
