# Grid experiment: cut the Metal1 rails above CUT_YMIN um at columns of CUT_WIDTH um every
# CUT_PITCH um from CUT_FIRST um, where both sides keep a via stack of the rail's supply, and
# remove the cells over the columns, on a copy of a database, for the drop analysis only
# (runs/current-density-02). flow/eco3/band_cuts.tcl makes the same cut in the layout.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m1 [$tech findLayer Metal1]
set ymin [expr {round($::env(CUT_YMIN) * $dbu)}]
set first $::env(CUT_FIRST)
set pitch $::env(CUT_PITCH)
set width $::env(CUT_WIDTH)
set cols {}
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
for {set x $first} {$x < $die_x1} {set x [expr {$x + $pitch}]} {
    lappend cols [list [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($x + $width / 2) * $dbu)}]]
}
set dropped 0
set kept 0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock]} continue
    set bb [$inst getBBox]
    if {[$bb yMin] < $ymin} continue
    foreach c $cols {
        if {[$bb xMin] < [lindex $c 1] && [$bb xMax] > [lindex $c 0]} { if {[catch {odb::dbInst_destroy $inst}]} { incr kept } else { incr dropped }; break }
    }
}
set cuts 0
set stacks [dict create]
foreach netname {VDD VSS} {
    foreach sw [[$block findNet $netname] getSWires] {
        foreach sb [$sw getWires] {
            if {![$sb isVia]} continue
            lassign [$sb getViaXY] vx vy
            dict lappend stacks $netname,$vy $vx
        }
    }
}
foreach netname {VDD VSS} {
    set net [$block findNet $netname]
    foreach sw [$net getSWires] {
        foreach sb [$sw getWires] {
            if {[$sb isVia]} continue
            if {!([$sb getTechLayer] eq $m1 && [$sb getWireShapeType] eq "FOLLOWPIN" && [$sb yMin] >= $ymin)} continue
            set x0 [$sb xMin]; set y0 [$sb yMin]; set x1 [$sb xMax]; set y1 [$sb yMax]
            set ry [expr {($y0 + $y1) / 2}]
            set sx {}
            if {[dict exists $stacks $netname,$ry]} { set sx [dict get $stacks $netname,$ry] }
            set pieces {}; set start $x0
            foreach c $cols {
                lassign $c c0 c1
                if {$c1 <= $x0 || $c0 >= $x1} continue
                set left 0; set right 0
                foreach s $sx { if {$s > $start && $s < $c0} { set left 1 }; if {$s > $c1 && $s < $x1} { set right 1 } }
                if {!$left || !$right} continue
                lappend pieces [list $start $c0]
                set start $c1; incr cuts
            }
            if {$start < $x1} { lappend pieces [list $start $x1] }
            odb::dbSBox_destroy $sb
            foreach p $pieces { odb::dbSBox_create $sw $m1 [lindex $p 0] $y0 [lindex $p 1] $y1 FOLLOWPIN }
        }
    }
}
puts "rail_cuts: $dropped cells removed ($kept could not be), $cuts rail cuts"
write_db $::env(OUT_ODB)
