# Release 2.0 top: one more supply strap of each rail per pitch over the north band's rows
#
# In release 1.2 the top's worst supply current density, 88.3% of the bar, was a VDD Metal1
# rail of the north band's own logic under its TopMetal1 strap at x = 613.94 um. A rail carries
# the current of the cells of its two rows to the nearest via stack of its supply. The 1.0
# grid puts a stack of each supply on every rail once a pitch (79.8 um), with the other
# supply's strap half a pitch away, so a rail collects up to (79.8 - 4) / 2 = 37.9 um of cells
# on each side of its stack. Here each band strap gets a twin of its width about three eighths
# of a pitch (29.76 um, 62 routing tracks) east of it, which stays 10 um from the other
# supply's strap, joined to it by TopMetal1 at both ends, with a copy of the 1.0 via stack
# down to each rail of its supply that runs under it. The stacks of a rail then lie 29.8 and
# 50.0 um apart, so a rail collects at most (50.0 - 4) / 2 = 23.0 um a side, about 0.6 times
# as much. The strips, the TopMetal2
# straps, the bars, the taps and the 1.0 straps stay as they are. The grid generator stopped
# on such straps when it drew them itself (PDN-0179, TopMetal1 channels reported over the
# whole core), and it takes existing TopMetal1 shapes as obstructions of its own straps, so
# the twins are drawn once its grid is built.
#
# Sourced after the grid generator, in the same session as flow/scd/pdn.tcl.

namespace eval band_straps {
    # Twin offset east of a 1.0 strap, as a fraction of the strap pitch
    variable twin_fraction 0.375
    # Height of the TopMetal1 joints at both ends of a twin
    variable joint_height 6.0
    # Least spacing kept from any TopMetal1 shape of the other supply
    variable least_spacing 4.0
}

proc band_straps::add {} {
    variable twin_fraction
    variable joint_height
    variable least_spacing
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set tm1 [$tech findLayer TopMetal1]
    set m1 [$tech findLayer Metal1]
    set core [$block getCoreArea]
    set strip_master [[$block getDataBase] findMaster $plan::strip_master]
    lassign [plan::strip_origin $block 0] strip0_x strip0_y
    set band_south [expr {round(($strip0_y + [$strip_master getHeight] / double($dbu)) * $dbu)}]
    set width [expr {round($::strip_strap_width * $dbu)}]
    # The offset is a whole number of the vertical routing tracks' pitch, so that each twin's
    # via cuts and pads stand to the tracks as the 1.0 stack's do. Off that pitch (29.93 um)
    # the stand-in top's detailed route kept about 125 Via1 and Metal2 violations.
    set grid [$block findTrackGrid [$tech findLayer Metal2]]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
        error "band_straps: Metal2 has no single vertical track pattern"
    }
    set track_step [lindex [$grid getGridPatternX 0] 2]
    set offset [expr {round($::strap_pitch * $twin_fraction * $dbu / $track_step) * $track_step}]
    set joint [expr {round($joint_height * $dbu)}]
    set spacing [expr {round($least_spacing * $dbu)}]

    # Supply shapes by net: TopMetal1 boxes, Metal1 followpin rails, and vias by centre
    foreach net {VDD VSS} {
        set tm1_boxes($net) {}
        set rails($net) {}
        set vias($net) {}
        set blocking($net) {}
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    lappend vias($net) $box
                    lappend blocking($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] in {Metal2 Metal3 Metal4 Metal5}} {
                    lappend blocking($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                if {$layer eq $tm1} {
                    lappend tm1_boxes($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$layer eq $m1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set twins 0
    set stacks 0
    set skipped 0
    foreach net {VDD VSS} other {VSS VDD} {
        set wire [lindex [[$block findNet $net] getSWires] 0]
        foreach strap $tm1_boxes($net) {
            lassign $strap x0 y0 x1 y1
            # A band strap is a grid strap of the strip straps' width wholly north of strip 0
            if {$x1 - $x0 != $width || $y0 < $band_south} {
                continue
            }
            set center [expr {($x0 + $x1) / 2}]
            set tx0 [expr {$x0 + $offset}]
            set tx1 [expr {$x1 + $offset}]
            if {$tx1 > [$core xMax]} {
                continue
            }
            # The via stack of the 1.0 strap on one of its rails serves as the template
            set template {}
            set rows {}
            foreach rail $rails($net) {
                lassign $rail rx0 ry0 rx1 ry1
                set ry [expr {($ry0 + $ry1) / 2}]
                if {$ry <= $y0 || $ry >= $y1} {
                    continue
                }
                if {$rx0 <= $tx0 && $rx1 >= $tx1} {
                    lappend rows $ry
                }
                if {[llength $template] == 0 && $rx0 <= $x0 && $rx1 >= $x1} {
                    foreach via $vias($net) {
                        lassign [$via getViaXY] vx vy
                        if {$vx == $center && $vy == $ry} {
                            lappend template [$via getBlockVia]
                        }
                    }
                }
            }
            # A strap over the sun tables has no rail under its twin
            if {[llength $rows] == 0} {
                continue
            }
            if {[llength $template] == 0} {
                error "band_straps: no via stack under the $net strap at x [expr {$center / double($dbu)}] um"
            }
            foreach via $template {
                if {$via eq "NULL"} {
                    error "band_straps: the $net stack at x [expr {$center / double($dbu)}] um holds a via that is not a block via"
                }
            }
            # The twin and its joints must stay clear of the other supply's TopMetal1 across x;
            # at their ends they stop where the 1.0 strap stops
            set ax0 [expr {$x0 - $spacing}]
            set ax1 [expr {$tx1 + $spacing}]
            foreach box $tm1_boxes($other) {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $ax1 && $bx1 > $ax0 && $by0 < $y1 && $by1 > $y0} {
                    error "band_straps: the $net twin at x [expr {($tx0 + $tx1) / 2.0 / $dbu}] um would come within [expr {$least_spacing}] um of $other TopMetal1 at ([expr {$bx0 / double($dbu)}], [expr {$by0 / double($dbu)}])"
                }
            }
            odb::dbSBox_create $wire $tm1 $tx0 $y0 $tx1 $y1 STRIPE
            odb::dbSBox_create $wire $tm1 $x0 $y0 $tx1 [expr {$y0 + $joint}] STRIPE
            odb::dbSBox_create $wire $tm1 $x0 [expr {$y1 - $joint}] $tx1 $y1 STRIPE
            # A stack whose footprint comes near a via or a Metal2 to Metal5 shape of the other
            # supply (the sun tables' Metal5 straps reach below the tables) is left out
            set twin_center [expr {($tx0 + $tx1) / 2}]
            set near {}
            foreach box $blocking($other) {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $tx1 + $spacing && $bx1 > $tx0 - $spacing} {
                    lappend near $box
                }
            }
            foreach ry $rows {
                set clear 1
                foreach box $near {
                    lassign $box bx0 by0 bx1 by1
                    if {$by0 < $ry + $spacing && $by1 > $ry - $spacing} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    incr skipped
                    continue
                }
                foreach via $template {
                    odb::dbSBox_create $wire $via $twin_center $ry STRIPE
                }
                incr stacks
            }
            incr twins
        }
    }
    if {$twins == 0 || $stacks == 0} {
        error "band_straps: no twin strap drawn over the north band"
    }
    puts [format "Band straps: %d TopMetal1 twins %.2f um east of the band's straps, %d via stacks to their rails, %d left out beside the other supply's shapes" \
        $twins [expr {$offset / double($dbu)}] $stacks $skipped]
}

band_straps::add
