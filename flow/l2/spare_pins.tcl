# Spare cell output pins: which wires cover them, and holding other nets off them while routing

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

# Hold the spare outputs during every detailed route that a stage script calls itself
# The closing ECO and round of the strip route their changed nets with the 1.0 scripts, which
# call the router directly, so no hook of the flow reaches those routes.
proc hold_spare_outputs_in_routes {} {
    if {[info commands flow_detailed_route] eq ""} {
        rename detailed_route flow_detailed_route
    }
    proc ::detailed_route {args} {
        hold_spare_outputs [ord::get_db_block]
        catch {flow_detailed_route {*}$args} result options
        release_spare_outputs [ord::get_db_block]
        return -options $options $result
    }
}
