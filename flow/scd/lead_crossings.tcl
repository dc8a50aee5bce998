# Lead the top's long nets through its rows
#
# The top's rows lie in three bands round the strips: the west column, the north band and the
# east column. There are no rows over the strips, nor in the channels between them, and the
# core ends at the strips' south edge. Repair puts a long wire's buffers along the straight
# line between its pins, so a net from the west column to the east column, or from a column to
# the middle of the north band, got buffers over the strips, which legalization then moved to
# the nearest rows, up to 1,673 um away: the ECO'd top of runs/top-eco-01 kept single hops of
# 4,400 um across the south edge (slew 2.99 ns at u_egress/wire17944/A).
#
# Here each load that lies round a corner of that U from its driver gets a buffer at each
# corner on the way (north-west, north-east), placed in the rows, before repair. Repair then
# buffers straight hops along the columns and the band, where its buffers have rows.

namespace eval lead {
    # Return the strips' extent and the lines of the U in database units
    proc geometry {block} {
        set dbu [$block getDbUnitsPerMicron]
        set xmin ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $plan::strip_master} {
                continue
            }
            set box [$inst getBBox]
            if {$xmin eq ""} {
                lassign [list [$box xMin] [$box xMax] [$box yMax]] xmin xmax ymax
            } else {
                set xmin [expr {min($xmin, [$box xMin])}]
                set xmax [expr {max($xmax, [$box xMax])}]
                set ymax [expr {max($ymax, [$box yMax])}]
            }
        }
        if {$xmin eq ""} {
            error "no $plan::strip_master instance in the database"
        }
        set core [$block getCoreArea]
        set halo_x [expr {round($plan::halo_x * $dbu)}]
        set halo_y [expr {round($plan::halo_y * $dbu)}]
        # The corners sit in the middle of each column, two rows into the band
        set west [expr {([$core xMin] + $xmin - $halo_x) / 2}]
        set east [expr {([$core xMax] + $xmax + $halo_x) / 2}]
        set north [expr {$ymax + $halo_y + round(5.0 * $dbu)}]
        return [dict create xmin $xmin xmax $xmax ymax $ymax west $west east $east north $north dbu $dbu]
    }

    # Return the part of the U that a point lies in: W, N, E, or C over a strip or channel
    proc region {geo x y} {
        set slack [expr {round(1.0 * [dict get $geo dbu])}]
        if {$y >= [dict get $geo ymax] - $slack} {
            return N
        } elseif {$x <= [dict get $geo xmin] + $slack} {
            return W
        } elseif {$x >= [dict get $geo xmax] - $slack} {
            return E
        }
        return C
    }

    # Return a point's distance along the U, from the west column's foot to the east column's
    proc along {geo x y} {
        set west [dict get $geo west]
        set east [dict get $geo east]
        set north [dict get $geo north]
        switch [region $geo $x $y] {
            W {return $y}
            N {return [expr {$north + min(max($x, $west), $east) - $west}]}
            E {return [expr {$north + $east - $west + $north - $y}]}
        }
        error "point over a strip"
    }

    # Return the corners that a path along the U passes between two points, in order
    proc corners {geo from to} {
        set nw [dict get $geo north]
        set ne [expr {$nw + [dict get $geo east] - [dict get $geo west]}]
        set passed {}
        if {$to > $from} {
            foreach {name at} [list NW $nw NE $ne] {
                if {$at > $from && $at < $to} {
                    lappend passed $name
                }
            }
        } else {
            foreach {name at} [list NE $ne NW $nw] {
                if {$at < $from && $at > $to} {
                    lappend passed $name
                }
            }
        }
        return $passed
    }

    # Return a pin's place: the middle of its shape
    proc pin_point {iterm} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Return the place of a corner's n-th buffer
    # With LEAD_SPREAD set, the corner's buffers stand on a grid of columns in the north band, from
    # the corner point inwards (east of the north-west corner, west of the north-east one) and
    # northwards, a buffer a point, instead of all at the corner point. On the 1.3 top's ECO,
    # 142 of the 164 corner buffers went to the north-west corner, where the west column meets
    # the north band beside strip 0's corner, and the fresh route of every net stalled at 264
    # violations in a knot of about 30 um there, which the base route without them had cleared.
    # The spread is "COLUMNS PITCH_X PITCH_Y" in um.
    proc spread_point {geo corner index point} {
        lassign $point cx cy
        if {![info exists ::env(LEAD_SPREAD)] || $::env(LEAD_SPREAD) eq ""} {
            return $point
        }
        lassign $::env(LEAD_SPREAD) columns pitch_x pitch_y
        set dbu [dict get $geo dbu]
        set slot [expr {$index - 1}]
        set dx [expr {round(($slot % $columns) * $pitch_x * $dbu)}]
        set dy [expr {round(($slot / $columns) * $pitch_y * $dbu)}]
        if {$corner eq "NE"} {
            set dx [expr {-$dx}]
        }
        return [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
    }

    proc port_point {bterm} {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Put corner buffers on every signal net with loads round a corner of the U from its driver,
# and return them
# Loads nearer than min_um to the driver, loads over the strips and output ports stay on the
# driver. Nets that are not to be touched, constant nets and clock nets are left alone.
proc lead_crossings {min_um {cell sg13g2_buf_8}} {
    set block [ord::get_db_block]
    set geo [lead::geometry $block]
    set dbu [dict get $geo dbu]
    set min_length [expr {round($min_um * $dbu)}]
    set corner_point [dict create \
        NW [list [dict get $geo west] [dict get $geo north]] \
        NE [list [dict get $geo east] [dict get $geo north]]]
    set count 0
    set nets 0
    set made {}
    # The count of each corner's buffers runs on over the calls, so that later calls take new places
    if {![array exists ::lead::placed]} {
        array set ::lead::placed {NW 0 NE 0}
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set from [lead::pin_point $iterm]
                set sta_net [get_nets -of_objects [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"]]
            } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
                continue
            }
            if {[llength $loads] == 0} {
                continue
            }
            set from [lead::port_point [lindex $bterms 0]]
            set first [lindex $loads 0]
            set sta_net [get_nets -of_objects [get_pins "[[$first getInst] getName]/[[$first getMTerm] getName]"]]
        } elseif {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            continue
        }
        lassign $from dx dy
        if {[lead::region $geo $dx $dy] eq "C"} {
            continue
        }
        set start [lead::along $geo $dx $dy]
        # Group the far loads by the corners on their way
        set groups [dict create]
        foreach iterm $loads {
            lassign [lead::pin_point $iterm] lx ly
            if {abs($lx - $dx) + abs($ly - $dy) < $min_length || [lead::region $geo $lx $ly] eq "C"} {
                continue
            }
            set way [lead::corners $geo $start [lead::along $geo $lx $ly]]
            if {[llength $way] > 0} {
                dict lappend groups $way "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[dict size $groups] == 0} {
            continue
        }
        incr nets
        # Buffer the far corner's loads first, then the near corner's with the far buffer
        foreach first {NW NE} {
            set near {}
            dict for {way pins} $groups {
                if {[lindex $way 0] ne $first} {
                    continue
                }
                if {[llength $way] == 2} {
                    set name lead_[incr count]
                    lassign [lead::spread_point $geo [lindex $way 1] [incr ::lead::placed([lindex $way 1])] \
                        [dict get $corner_point [lindex $way 1]]] cx cy
                    # insert_buffer appends a number to the names that it is given and returns the cell
                    set far [insert_buffer -buffer_cell $cell -net [get_full_name $sta_net] -load_pins $pins \
                        -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                        -buffer_name $name -net_name ${name}_net]
                    lappend near [get_full_name $far]/A
                    lappend made [get_full_name $far]
                } else {
                    lappend near {*}$pins
                }
            }
            if {[llength $near] > 0} {
                set name lead_[incr count]
                lassign [lead::spread_point $geo $first [incr ::lead::placed($first)] [dict get $corner_point $first]] cx cy
                lappend made [get_full_name [insert_buffer -buffer_cell $cell -net [get_full_name $sta_net] -load_pins $near \
                    -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                    -buffer_name $name -net_name ${name}_net]]
            }
        }
    }
    puts [format "Led %d nets round the strips with %d corner buffers (%s)" $nets $count $cell]
    return $made
}
