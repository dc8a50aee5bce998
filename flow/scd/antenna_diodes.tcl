# Top antenna diodes at the strip boundary

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr {round(40.0 * $dbu)}]

# Return a row point within reach of a point, or an empty list where no row is that near
proc row_point {block x y reach} {
    set best {}
    set best_distance $reach
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $row_x $row_y]
            set best_distance $distance
        }
    }
    return $best
}

# Return whether a net joins strip pins only, as the hand-off nets across a channel do
proc strip_to_strip {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

# Add a diode on a net at a point
set ::strip_diode_count 0
proc add_diode {block master net point} {
    incr ::strip_diode_count
    set inst [odb::dbInst_create $block $master "strip_antenna_$::strip_diode_count"]
    [$inst findITerm A] connect $net
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# Put a diode beside each strip input pin and each gate that a strip drives
# The strip's abstract carries no antenna values, so the router cannot see the gate area
# behind its inputs, nor the long top wires that reach a gate from a strip output.
set hand_off 0
set skipped 0
set gate_diodes 0
foreach name [plan::instances_of $block $plan::strip_master] {
    set strip [$block findInst $name]
    foreach iterm [$strip getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {[strip_to_strip $net]} {
                incr hand_off
                continue
            }
            set box [$iterm getBBox]
            set point [row_point $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
            if {$point eq ""} {
                incr skipped
                continue
            }
            add_diode $block $diode_master $net $point
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {![$sink isInputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master} {
                    continue
                }
                add_diode $block $diode_master $net [$inst getLocation]
                incr gate_diodes
            }
        }
    }
}
puts "Antenna diodes: $::strip_diode_count, of them $gate_diodes at gates driven by strips"
puts "Strip inputs without a diode: $hand_off on hand-off nets between strips (channel wire only), $skipped with no row within 40 um"

# Connect and legalize the diodes
global_connect
detailed_placement
check_placement
