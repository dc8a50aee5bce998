# Broken netlist for the gate-level checks' own tests
# Usage: IN_ODB=a.odb OUT_ODB=b.odb INST=name [PIN=SCD] [OTHER=name] BREAK=cut|skip|swap \
#            openroad -no_init -exit scripts/break_netlist.tcl
# cut leaves the pin on a net that nothing drives; skip feeds a scan input from the scan input
# of the flop before it, so the chain loses one flop; swap exchanges the pins' nets of INST and
# OTHER.

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Find an instance by its name as the netlist writes it
proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

set inst [find_instance $block $::env(INST)]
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
if {$::env(BREAK) eq "swap"} {
    set other [find_instance $block $::env(OTHER)]
    set other_pin [$other findITerm $pin_name]
    set other_net [$other_pin getNet]
    $other_pin disconnect
    $other_pin connect $old_net
    $pin connect $other_net
    puts "break_netlist: swapped $pin_name of [$inst getName] and [$other getName]"
} elseif {$::env(BREAK) eq "cut"} {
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
