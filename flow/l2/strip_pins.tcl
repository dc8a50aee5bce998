# Release 2.0 strip pins at their 1.0 places

# Read the 1.0 strip abstract's pin shapes
# Every port of the two-lane strip is a port of the 1.0 strip, and lane i keeps the pins that
# lane i has there, so the top's channels, lead-ins and strip abstracts line up as in 1.0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_file $::env(PROJECT_ROOT)/views/scd_strip.lef
set channel [open $lef_file]
set pin_shapes [dict create]
set pin ""
set layer ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict lappend pin_shapes $pin [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $channel

# Place each port on its 1.0 shape
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pin_shapes $name] || [llength [dict get $pin_shapes $name]] != 1} {
        lappend missing $name
        continue
    }
    lassign [lindex [dict get $pin_shapes $name] 0] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
if {[llength $missing] > 0} {
    error "strip_pins: [llength $missing] ports have no single 1.0 shape: [lrange $missing 0 9]"
}

# Check that every pin landed on its 1.0 shape
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [lindex [dict get $pin_shapes [$bterm getName]] 0] layer x0 y0 x1 y1
    set box [$bterm getBBox]
    set expected [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $expected} {
        puts "strip_pins: [$bterm getName] at [$box xMin] [$box yMin] [$box xMax] [$box yMax], expected $expected"
        incr moved
    }
}
if {$moved > 0} {
    error "strip_pins: $moved pins off their 1.0 shapes"
}
puts "strip_pins: [llength [$block getBTerms]] ports on their 1.0 shapes from $lef_file"
