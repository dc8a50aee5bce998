# North band rows and rails in segments of one strap pitch
#
# In the north band the Metal1 rails are the only east-to-west conductors between the band's
# TopMetal1 straps, which carry the strips' supply current north to south and so stand at
# different voltages along x. Each rail piece between two via stacks of its supply carries
# that difference over its resistance, and the drop analysis joins each cell's supply pin to
# the rail under the whole cell, so the bare rail pieces between wide cells carry it all: on
# the 1.3 top's routed database, with the sign-off's own power and drop analysis, 84% of the
# current of its worst VSS Metal1 piece (100.3% of the current-density bar) was the strips'
# supply current, and the bare rail there carried a quarter of it once the cells over it were
# taken out (runs/current-density-02).
#
# So the band's rows stop at a cell-free column of three sites once a strap pitch, a quarter
# pitch east of each VDD strap (a quarter pitch west of the next VSS strap), and each rail is
# split there. Every rail segment then joins the grid at one via stack of its supply and
# carries only the current of its own cells. A rail is left whole at a column where either
# side would keep no stack of its supply (beside the north taps, where the band's TopMetal1
# strap stops, and at the rows' ends); the column stays free of cells there too.
#
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL), after global placement and its
# repair, so that global placement is the flow's own and the legalizer moves only the cells
# over the columns into the rows beside them. With the columns cut in the floorplan, the
# timing-driven global placement moved the tag queue west and spread 503 of its cells into the
# west column, and global routing ended with 9,819 overflows there (runs/current-density-02).

source [file join [file dirname [info script]] .. scd plan.tcl]

namespace eval band_cuts {
    # Column width in sites, and its centre east of each VDD strap as a fraction of the pitch
    variable sites 3
    variable fraction 0.25
}

proc band_cuts::apply {} {
    variable sites
    variable fraction
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set m1 [$tech findLayer Metal1]
    set tm1 [$tech findLayer TopMetal1]
    set core [$block getCoreArea]
    set strip_master [[$block getDataBase] findMaster $plan::strip_master]
    lassign [plan::strip_origin $block 0] strip0_x strip0_y
    set band_south [expr {round(($strip0_y + [$strip_master getHeight] / double($dbu)) * $dbu)}]

    # The band's TopMetal1 straps give the VDD straps' offset and the pitch
    set centers(VDD) {}
    set centers(VSS) {}
    set width {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box yMin] < $band_south} {
                    continue
                }
                if {[$box getWireShapeType] ne "STRIPE" || [$box getDY] < [$box getDX]} {
                    continue
                }
                lappend centers($net) [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        set centers($net) [lsort -integer -unique $centers($net)]
        if {[llength $centers($net)] < 3} {
            error "band_cuts: fewer than three $net TopMetal1 straps over the north band"
        }
    }
    set steps {}
    foreach a [lrange $centers(VDD) 0 end-1] b [lrange $centers(VDD) 1 end] {
        lappend steps [expr {$b - $a}]
    }
    set pitch [lindex [lsort -integer $steps] 0]
    set first [lindex $centers(VDD) 0]
    set offset [expr {round($pitch * $fraction)}]

    # Columns over the core's width, each a whole number of sites of the band's rows
    set rows {}
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] >= $band_south} {
            lappend rows $row
        }
    }
    if {[llength $rows] == 0} {
        error "band_cuts: no row over the north band"
    }
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set column_width [expr {$sites * $site_width}]
    set grid_x [$core xMin]
    set columns {}
    set x [expr {$first + $offset - ($first - [$core xMin]) / $pitch * $pitch - $pitch}]
    while {$x < [$core xMax] + $pitch} {
        set c0 [expr {$grid_x + int(floor(($x - $column_width / 2.0 - $grid_x) / double($site_width))) * $site_width}]
        lappend columns [list $c0 [expr {$c0 + $column_width}]]
        incr x $pitch
    }

    # Split the rows at the columns
    set row_count 0
    set made 0
    foreach row $rows {
        lassign [$row getOrigin] ox oy
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set count [$row getSiteCount]
        set name [$row getName]
        set end [expr {$ox + $count * $spacing}]
        set pieces {}
        set start $ox
        if {($ox - $grid_x) % $site_width != 0 || $spacing != $site_width} {
            error "band_cuts: row $name is off the core's site grid"
        }
        foreach column $columns {
            lassign $column c0 c1
            if {$c1 <= $start || $c0 >= $end} {
                continue
            }
            if {$c0 > $start} {
                lappend pieces [list $start $c0]
            }
            set start [expr {max($start, $c1)}]
        }
        if {$start < $end} {
            lappend pieces [list $start $end]
        }
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece p0 p1
            set n [expr {($p1 - $p0) / $spacing}]
            if {$n < 1} {
                continue
            }
            odb::dbRow_create $block ${name}_band$index $site $p0 $oy $orient HORIZONTAL $n $spacing
            incr index
            incr made
        }
        incr row_count
    }

    # Split each band rail at a column where both sides keep a via stack of its supply
    set cuts 0
    set whole 0
    foreach net {VDD VSS} {
        set stacks [dict create]
        set rails {}
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] vx vy
                    dict lappend stacks $vy $vx
                } elseif {[$box getTechLayer] eq $m1 && [$box getWireShapeType] eq "FOLLOWPIN" \
                        && ([$box yMin] + [$box yMax]) / 2 >= $band_south} {
                    lappend rails [list $wire $box]
                }
            }
        }
        foreach rail $rails {
            lassign $rail wire box
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set ry [expr {($y0 + $y1) / 2}]
            set xs {}
            if {[dict exists $stacks $ry]} {
                set xs [dict get $stacks $ry]
            }
            set pieces {}
            set start $x0
            foreach column $columns {
                lassign $column c0 c1
                if {$c1 <= $x0 || $c0 >= $x1} {
                    continue
                }
                set west 0
                set east 0
                foreach sx $xs {
                    if {$sx > $start && $sx < $c0} {
                        set west 1
                    }
                    if {$sx > $c1 && $sx < $x1} {
                        set east 1
                    }
                }
                if {!$west || !$east} {
                    incr whole
                    continue
                }
                lappend pieces [list $start $c0]
                set start $c1
                incr cuts
            }
            if {[llength $pieces] == 0} {
                continue
            }
            lappend pieces [list $start $x1]
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                odb::dbSBox_create $wire $m1 [lindex $piece 0] $y0 [lindex $piece 1] $y1 FOLLOWPIN
            }
        }
    }
    if {$cuts == 0} {
        error "band_cuts: no rail of the north band was split"
    }
    puts [format "Band cuts: columns of %d sites every %.2f um from x %.2f um; %d band rows in %d pieces; %d rail cuts, %d rails left whole at a column for want of a stack on one side" \
        $sites [expr {$pitch / double($dbu)}] [expr {[lindex $columns 0 0] / double($dbu)}] $row_count $made $cuts $whole]
}

band_cuts::apply
