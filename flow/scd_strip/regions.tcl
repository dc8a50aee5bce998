# Strip placement regions

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $plan::bank_master} {
        lappend banks $inst
    }
}

# Place each bank's read-data registers under its output pins
# The macro's clock-to-output leaves about 1.3 ns of the period, and the placer's region
# solver diverges on such small groups, so the registers are set in place here, alternating
# between the two rows under the keep-out, and held there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bank_y [[lindex $banks 0] getLocation]
set row_top [expr {[lindex $bank_y 1] - round($plan::halo * $dbu)}]
set read_rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $row_top && [$row_box yMax] > $row_top - 2 * $row_height - 1} {
        lappend read_rows [list [$row_box yMin] [$row getOrient] [$row_box xMin]]
    }
}
set read_rows [lsort -integer -decreasing -index 0 [lsort -unique -index 0 $read_rows]]
foreach inst $banks {
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin_x [lindex [$iterm getAvgXY] 1]
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend registers [list [$load getInst] $pin_x]
            }
        }
    }
    set next_free [lrepeat [llength $read_rows] 0]
    set index 0
    foreach entry [lsort -integer -index 1 $registers] {
        lassign $entry register pin_x
        set row [expr {$index % [llength $read_rows]}]
        lassign [lindex $read_rows $row] row_y row_orient row_x
        set width [[$register getMaster] getWidth]
        set x [expr {max($pin_x - $width / 2, [lindex $next_free $row])}]
        set x [expr {$row_x + int(ceil(($x - $row_x) / double($site_width))) * $site_width}]
        $register setOrient $row_orient
        $register setLocation $x $row_y
        $register setPlacementStatus FIRM
        lset next_free $row [expr {$x + $width}]
        incr index
    }
    puts "Bank [$inst getName]: [llength $registers] read-data registers placed under its pins"
}

# Make a placement region over a box and put the cells of some units in it
proc unit_region {block name box units} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach unit $units {
            if {[string first "$unit/" $name] == 0} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "Region $name: $members cells of $units in $box"
}
lassign [plan::bank_row $block] row_west row_east
set core [$block getCoreArea]

# Hold the lanes and the classifier east of the bank row
# The hand-off pins lie there, and the lanes' running maximum must close in one cycle, so
# their cells stay together in the east end instead of spreading along the strip.
set east_west [expr {round(($row_east + $plan::halo) * $dbu)}]
unit_region $block east_end [list $east_west [$core yMin] [$core xMax] [$core yMax]] $plan::east_units


# Hold the corrector's row copy in one block at the west end, under the banks' logic
# Without it, the timing-driven placement of the second strip pass spread the corrector's own
# cells through the row copy's registers over the west two thirds of the strip, and global
# routing did not clear the overflow there. The region leaves the band under the banks and the
# part east of it to the corrector, the ring and the rest of the west logic.
set copy_box [list [$core xMin] [$core yMin] \
    [expr {round($plan::copy_east * $dbu)}] [expr {round($plan::copy_north * $dbu)}]]
unit_region $block row_copy $copy_box $plan::copy_units
