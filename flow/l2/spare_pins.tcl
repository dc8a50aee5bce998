# Spare cell output pins: which wires cover them, and clearing them after routing

# List the open output pins of the spare gates
# A cluster's gates leave their outputs open for a later metal-only ECO, which reaches such a
# pin from Metal2 through a Via1. Tie cells and the flop drive nets already, and so does a gate
# that a patch has taken.
proc spare_output_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_.*_(inv|buf|nand2|nor2|mux2)$} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Return a pin's Metal1 shapes in the block's coordinates, as {x0 y0 x1 y1} in database units
# The spare gates stand in rows, so their orientation is R0 or MX; the master's shapes are
# mirrored about the cell's height for MX.
proc spare_pin_shapes {iterm} {
    set inst [$iterm getInst]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        error "spare_pin_shapes: [$inst getName] stands in orientation $orient"
    }
    set bbox [$inst getBBox]
    set x [$bbox xMin]
    set y [$bbox yMin]
    set height [[$inst getMaster] getHeight]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} {
                continue
            }
            if {$orient eq "R0"} {
                lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            } else {
                lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
            }
        }
    }
    if {[llength $shapes] == 0} {
        error "spare_pin_shapes: [$inst getName]/[[$iterm getMTerm] getName] has no Metal1 shape"
    }
    return $shapes
}

# Find the nets whose Metal1, Via1 (from Metal1) or Metal2 wires lie on a spare output pin
# Returns a dict from pin name to {shapes own foreign}: the pin's Metal1 shapes, the covering
# nets on one of the same gate's inputs (its tie nets, whose pins a patch that takes the gate
# changes anyway) and every other covering net.
proc spare_covers {block} {
    set covers [dict create]
    set pins [spare_output_pins $block]
    # Pins by square bins of 10 um, so that each wire shape is held against nearby pins only
    set bin [expr {10 * [$block getDbUnitsPerMicron]}]
    set binned [dict create]
    foreach iterm $pins {
        set inst [$iterm getInst]
        set own_nets {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend own_nets [[$input getNet] getName]
            }
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set shapes [spare_pin_shapes $iterm]
        dict set covers $pin [list $shapes $own_nets {} {}]
        foreach box $shapes {
            lassign $box x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    dict lappend binned "$bx,$by" $pin
                }
            }
        }
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set name [$net getName]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
                        continue
                    }
                } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
                    continue
                }
                set near {}
                for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
                    for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
                        if {[dict exists $binned "$bx,$by"]} {
                            lappend near {*}[dict get $binned "$bx,$by"]
                        }
                    }
                }
                foreach pin [lsort -unique $near] {
                    lassign [dict get $covers $pin] shapes own_nets own foreign
                    foreach box $shapes {
                        lassign $box x0 y0 x1 y1
                        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                            if {$name in $own_nets} {
                                lappend own $name
                            } else {
                                lappend foreign $name
                            }
                            dict set covers $pin [list $shapes $own_nets [lsort -unique $own] [lsort -unique $foreign]]
                            break
                        }
                    }
                }
            }
        }
    }
    return $covers
}

# Clear the spare output pins that other nets' wires cover, on a routed block
# Each covered pin's Metal1 shapes get Metal2 routing obstructions of their own size, the
# covering nets lose their wires, the global and detailed routes run again on those nets alone,
# and the obstructions go. The gate's own tie nets keep their wires. Returns the number of
# pins cleared; stops when the route leaves a violation or a pin still covered.
proc clear_spare_outputs {block drc_report} {
    set tech [[$block getDataBase] getTech]
    set metal2 [$tech findLayer Metal2]
    set covers [spare_covers $block]
    set obstructions {}
    set nets {}
    set pins 0
    dict for {pin entry} $covers {
        lassign $entry shapes own_nets own foreign
        if {[llength $foreign] == 0} {
            continue
        }
        puts "clear_spare_outputs: $pin under [join $foreign {, }]"
        foreach box $shapes {
            lassign $box x0 y0 x1 y1
            lappend obstructions [odb::dbObstruction_create $block $metal2 $x0 $y0 $x1 $y1]
        }
        lappend nets {*}$foreign
        incr pins
    }
    if {$pins == 0} {
        puts "clear_spare_outputs: no spare output pin under another net"
        return 0
    }
    set nets [lsort -unique $nets]
    set antennas_before [check_antennas]
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "clear_spare_outputs: no wire on net $name"
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set violations 0
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set violations [regexp -all -line {^violation type} [read $report]]
        close $report
    }
    if {$violations > 0} {
        error "clear_spare_outputs: the route of [llength $nets] nets left $violations violations ($drc_report)"
    }
    set antennas [check_antennas]
    if {$antennas > $antennas_before} {
        error "clear_spare_outputs: the route left $antennas antenna nets, $antennas_before before"
    }
    set still 0
    dict for {pin entry} [spare_covers $block] {
        if {[llength [lindex $entry 3]] > 0} {
            puts "clear_spare_outputs: $pin still under [join [lindex $entry 3] {, }]"
            incr still
        }
    }
    if {$still > 0} {
        error "clear_spare_outputs: $still spare output pins still under another net"
    }
    puts "clear_spare_outputs: $pins spare output pins cleared, [llength $nets] nets routed again"
    return $pins
}

# Hold other nets' Metal2 off the spare output pins during a detailed route
# Each open output pin's Metal1 shapes get Metal2 routing obstructions of their own size, kept
# in ::spare_obstructions until release_spare_outputs takes them out after the route, so that
# none stays in the database. Obstructions of the pins' bounding boxes on Via1 and Metal2,
# from global routing on, left about 130 violations on the stand-in top that the detailed
# route did not clear: the boxes reached the gates' own input pins, which the tie nets must
# reach.
proc hold_spare_outputs {block} {
    set metal2 [[[$block getDataBase] getTech] findLayer Metal2]
    set ::spare_obstructions {}
    set pins [spare_output_pins $block]
    foreach iterm $pins {
        foreach box [spare_pin_shapes $iterm] {
            lassign $box x0 y0 x1 y1
            lappend ::spare_obstructions [odb::dbObstruction_create $block $metal2 $x0 $y0 $x1 $y1]
        }
    }
    puts "hold_spare_outputs: Metal2 held off [llength $pins] spare output pins ([llength $::spare_obstructions] shapes)"
    return [llength $pins]
}

proc release_spare_outputs {block} {
    if {![info exists ::spare_obstructions] || [llength $::spare_obstructions] == 0} {
        error "release_spare_outputs: no spare output obstruction to take out"
    }
    foreach obstruction $::spare_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "release_spare_outputs: took out [llength $::spare_obstructions] spare output obstructions"
    set ::spare_obstructions {}
}
