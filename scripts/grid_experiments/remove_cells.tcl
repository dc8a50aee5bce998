# Grid experiment: remove standard cells (name patterns PATTERNS) inside BOX (um) from a copy
# of a database, for the drop analysis only (runs/current-density-02). Not a layout step.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(BOX) bx0 by0 bx1 by1
set n 0; set failed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set bb [$inst getBBox]
    if {[$bb xMin] < $bx0 * $dbu || [$bb xMax] > $bx1 * $dbu || [$bb yMin] < $by0 * $dbu || [$bb yMax] > $by1 * $dbu} continue
    set ok 0
    foreach p $::env(PATTERNS) { if {[string match $p [$inst getName]]} { set ok 1 } }
    if {!$ok} continue
    if {[catch {odb::dbInst_destroy $inst}]} { incr failed; continue }; incr n
}
puts "remove_cells: $n removed, $failed not removable"
write_db $::env(OUT_ODB)
