# Clock-trunk widths on the routed top

# Set the limits and inputs
set width_factor 2.0
# A piece no longer than this that lies wholly within this distance of one of the net's pins,
# and touches that pin or, on its layer, a piece already taken as its access, is the router's
# access to the pin, drawn at the pin's own width, and is listed apart (about eight tracks).
# The access path can take two or three such pieces: one on the pin and a jog beside it.
set pin_access_um [expr {[info exists ::env(PIN_ACCESS_UM)] ? $::env(PIN_ACCESS_UM) : 4.0}]
set top_odb $::env(TOP_ODB)
set tech_lef $::env(TECH_LEF)
set clock_port clk
set strip_master scd_strip
set strip_clock_pin clk
foreach file [list $top_odb $tech_lef] {
    if {![file exists $file]} {
        puts "FAIL: clock trunk: no input $file"
        exit 1
    }
}

# Read the minimum width of each routing layer from the technology LEF
set layer ""
set routing 0
set stream [open $tech_lef]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set routing 0
    } elseif {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
        set routing 1
    } elseif {$routing && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]} {
        set min_width($layer) $width
    }
}
close $stream
if {[array size min_width] == 0} {
    puts "FAIL: clock trunk: no routing layer width in $tech_lef"
    exit 1
}
puts "== clock trunk: minimum widths [lmap name [lsort [array names min_width]] {string cat $name " " $min_width($name)}]"

# Read the routed top
puts "== clock trunk: reading $top_odb"
read_db $top_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL: clock trunk: no connected port $clock_port"
    exit 1
}

# Trace the clock from the port through the tree's cells
# Every cell on the way passes the clock from its inputs to its outputs. The parent of each net
# is kept, so each strip's clock pin leads back to the port.
set start [$bterm getNet]
set parent([$start getName]) ""
set front [list $start]
set sinks {}
while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $strip_master} {
            if {[[$iterm getMTerm] getName] eq $strip_clock_pin} {
                lappend sinks [list [$inst getName] $net]
            }
            continue
        }
        if {[$master isBlock]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[info exists parent([$next getName])]} continue
            set parent([$next getName]) [$net getName]
            lappend front $next
        }
    }
}
set strips 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strip_master} {
        incr strips
    }
}
puts "== clock trunk: $strips strips, [llength $sinks] strip clock pins reached from $clock_port"
if {$strips == 0 || [llength $sinks] != $strips} {
    puts "FAIL: clock trunk: [llength $sinks] of $strips strip clock pins reached from $clock_port"
    exit 1
}

# Collect the trunk nets of every strip
set trunk {}
foreach sink $sinks {
    lassign $sink strip net
    set name [$net getName]
    while {$name ne ""} {
        if {$name ni $trunk} {
            lappend trunk $name
        }
        set name $parent($name)
    }
}
puts "== clock trunk: [llength $trunk] trunk nets"

# Tell whether two pieces, each {layer xMin yMin xMax yMax}, meet on one layer
proc overlaps {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}]
}

# Measure the width of every routed segment
set problems {}
set rows {}
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name $trunk {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend problems "$name has no routed wire"
        continue
    }
    array unset narrowest
    array unset count
    array unset access
    array unset narrow
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        lappend pin_boxes [$iterm getBBox]
    }
    # Read the net's pieces, then set pin access apart: a short piece within reach of a pin
    # that touches the pin, or touches on its layer a piece already taken as that pin's access
    set pieces {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
            lappend pieces [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    set reach [expr {round($pin_access_um * $dbu)}]
    set candidates {}
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) > $reach} continue
        foreach box $pin_boxes {
            if {$x0 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach
                && $y0 >= [$box yMin] - $reach && $y1 <= [$box yMax] + $reach} {
                lappend candidates $piece
                break
            }
        }
    }
    set taken {}
    foreach piece $candidates {
        lassign $piece layer x0 y0 x1 y1
        foreach box $pin_boxes {
            if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
                lappend taken $piece
                break
            }
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach piece $candidates {
            if {$piece in $taken} continue
            foreach other $taken {
                if {[overlaps $piece $other]} {
                    lappend taken $piece
                    set grown 1
                    break
                }
            }
        }
    }

    # Judge every other piece
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        set width [expr {double(min($x1 - $x0, $y1 - $y0)) / $dbu}]
        set length [expr {double(max($x1 - $x0, $y1 - $y0)) / $dbu}]
        incr count($layer)
        if {$piece in $taken} {
            lappend access($layer) [format "%.3f x %.3f um" $width $length]
            continue
        }
        if {![info exists narrowest($layer)] || $width < $narrowest($layer)} {
            set narrowest($layer) $width
        }
        if {[info exists min_width($layer)] && $width < $width_factor * $min_width($layer) - 0.0005} {
            lappend narrow($layer) [format "%.3f x %.3f um at (%.2f, %.2f)" $width $length \
                [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
    }
    if {[array size count] == 0} {
        lappend problems "$name has no wire segment"
        continue
    }
    set rule [$net getNonDefaultRule]
    puts "   $name: rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]"
    foreach layer [lsort [array names count]] {
        if {![info exists min_width($layer)]} {
            lappend problems "$name uses $layer, which has no width in $tech_lef"
            continue
        }
        set needed [expr {$width_factor * $min_width($layer)}]
        if {[info exists access($layer)]} {
            puts [format "   %-32s %-10s pin access: %s" $name $layer [join $access($layer) ", "]]
        }
        if {![info exists narrowest($layer)]} {
            continue
        }
        set verdict ok
        if {$narrowest($layer) < $needed - 0.0005} {
            set verdict NARROW
            puts [format "   %-32s %-10s narrow: %s" $name $layer [join $narrow($layer) ", "]]
            lappend problems "$name on $layer: narrowest [format %.3f $narrowest($layer)] um against $needed um"
        }
        puts [format "   %-32s %-10s narrowest %6.3f um  needed %6.3f um  %5d segments  %s" \
            $name $layer $narrowest($layer) $needed $count($layer) $verdict]
    }
}

# Give the verdict
foreach problem [lrange $problems 0 19] {
    puts "   $problem"
}
if {[llength $problems] > 0} {
    puts "FAIL: clock trunk: [llength $problems] problems on [llength $trunk] trunk nets"
    exit 1
}
puts "PASS: clock trunk: [llength $trunk] trunk nets to $strips strips at least $width_factor times minimum width"
