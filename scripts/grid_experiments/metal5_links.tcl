# Grid experiment: a Metal5 strip of LINK_WIDTH um over every LINK_EVERY-th band rail of each
# supply (rails above LINK_YMIN um), on a copy of a database, for the drop analysis only
# (runs/current-density-02). Not a layout step: it ignores the signal wires.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m1 [$tech findLayer Metal1]
set m5 [$tech findLayer Metal5]
set ymin [expr {round($::env(LINK_YMIN) * $dbu)}]
set half [expr {round($::env(LINK_WIDTH) * $dbu / 2)}]
set every $::env(LINK_EVERY)
set links 0
foreach netname {VDD VSS} {
    set net [$block findNet $netname]
    set rails {}
    foreach sw [$net getSWires] {
        foreach sb [$sw getWires] {
            if {[$sb isVia]} continue
            if {[$sb getTechLayer] eq $m1 && [$sb getWireShapeType] eq "FOLLOWPIN" && [$sb yMin] >= $ymin} {
                lappend rails [list [expr {([$sb yMin] + [$sb yMax]) / 2}] [$sb xMin] [$sb xMax] $sw]
            }
        }
    }
    set ys [lsort -integer -unique [lmap r $rails {lindex $r 0}]]
    set chosen {}
    for {set i 0} {$i < [llength $ys]} {incr i $every} { lappend chosen [lindex $ys $i] }
    foreach r $rails {
        lassign $r y x0 x1 sw
        if {$y ni $chosen} continue
        odb::dbSBox_create $sw $m5 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
        incr links
    }
}
puts "metal5_links: $links links"
write_db $::env(OUT_ODB)
