# Spare output pin access
# Usage: SPARE_ODB=routed.odb openroad -no_init -exit scripts/spare_access.tcl
# Fails when another net's Metal1, Via1 or Metal2 shape lies on a Metal1 shape of a spare
# gate's open output pin, which a later metal-only patch reaches from Metal2 through a Via1. A
# net on one of the same gate's inputs (its tie net) does not count: a patch that takes the gate
# moves that input to another net, so the tie net's pins change and the patch routes it again
# (as release 1.2 did); such covers are listed apart.

source [file join [file dirname [info script]] .. flow l2 spare_pins.tcl]
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

set covers [spare_covers $block]
if {[dict size $covers] == 0} {
    puts "FAIL: spare access: no spare output pin in $::env(SPARE_ODB)"
    exit 1
}

# Report each covered pin
set own_count 0
set count 0
dict for {pin entry} $covers {
    lassign $entry shapes own_nets own foreign
    if {[llength $own] > 0} {
        puts "  under its own input's net: $pin by $own"
        incr own_count
    }
    if {[llength $foreign] > 0} {
        puts "  covered $pin by $foreign"
        incr count
    }
}
set total [dict size $covers]
puts "spare access: $own_count of $total spare output pins under a net of the gate's own inputs"
if {$count > 0} {
    puts "FAIL: spare access: $count of $total spare output pins under another net's Metal1, Via1 or Metal2"
    exit 1
}
puts "PASS: spare access: $total spare output pins, none under another net's Metal1, Via1 or Metal2 than its own inputs' nets"
