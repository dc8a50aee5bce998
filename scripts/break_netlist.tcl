# Broken netlist for the gate-level checks' own tests
# Usage: IN_ODB=a.odb OUT_ODB=b.odb INST=name [PIN=SCD] BREAK=cut|skip openroad -no_init -exit scripts/break_netlist.tcl
# cut leaves the pin on a net that nothing drives; skip feeds a scan input from the scan input
# of the flop before it, so the chain loses one flop.

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(INST)]
if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $::env(INST)]]
}
if {$inst eq "NULL"} {
    error "no instance $::env(INST)"
}
set pin_name [expr {[info exists ::env(PIN)] ? $::env(PIN) : "SCD"}]
set pin [$inst findITerm $pin_name]
set old_net [$pin getNet]

# Find the cell that drove the pin
set before "NULL"
foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set before [$iterm getInst]
    }
}

$pin disconnect
if {$::env(BREAK) eq "cut"} {
    $pin connect [odb::dbNet_create $block cut_net]
    puts "break_netlist: cut [$inst getName]/$pin_name from [$old_net getName]"
} else {
    if {$before eq "NULL" || [$before findITerm SCD] eq "NULL"} {
        error "[$inst getName] has no scan flop right before it"
    }
    $pin connect [[$before findITerm SCD] getNet]
    puts "break_netlist: [$inst getName] now skips [$before getName]"
}
write_db $::env(OUT_ODB)
