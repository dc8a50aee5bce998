# Spare output pin access
# Usage: SPARE_ODB=routed.odb openroad -no_init -exit scripts/spare_access.tcl
# Fails when another net's Metal1, Via1 or Metal2 shape overlaps the pin of a spare gate's
# open output, which a later metal-only patch reaches from Metal2 through a Via1. A net on one
# of the same gate's inputs (its tie net) does not count: a patch that takes the gate moves
# that input to another net, so the tie net's pins change and the patch routes it again (as
# release 1.2 did); such covers are listed apart.

source [file join [file dirname [info script]] .. flow l2 spare_pins.tcl]
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# Collect the spare output pins
set pins [spare_output_pins $block]
if {[llength $pins] == 0} {
    puts "FAIL: spare access: no spare output pin in $::env(SPARE_ODB)"
    exit 1
}
set boxes {}
foreach iterm $pins {
    set box [$iterm getBBox]
    lappend boxes [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set own_nets {}
    foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend own_nets [[$input getNet] getName]
        }
    }
    set own([[$iterm getInst] getName]) $own_nets
}

# Find other nets' shapes over a pin
set layers {Metal1 Via1 Metal2}
set covered [dict create]
set own_covered [dict create]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ni $layers} {
                continue
            }
            foreach pin $boxes {
                lassign $pin inst mterm x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    if {[$net getName] in $own($inst)} {
                        dict lappend own_covered "$inst/$mterm" [$net getName]
                    } else {
                        dict lappend covered "$inst/$mterm" [$net getName]
                    }
                }
            }
        }
    }
}

# Report each covered pin
foreach pin [dict keys $own_covered] {
    puts "  under its own input's net: $pin by [lsort -unique [dict get $own_covered $pin]]"
}
foreach pin [dict keys $covered] {
    puts "  covered $pin by [lsort -unique [dict get $covered $pin]]"
}
puts "spare access: [dict size $own_covered] of [llength $boxes] spare output pins under a net of the gate's own inputs"
set count [dict size $covered]
if {$count > 0} {
    puts "FAIL: spare access: $count of [llength $boxes] spare output pins under another net's Metal1, Via1 or Metal2"
    exit 1
}
puts "PASS: spare access: [llength $boxes] spare output pins, none under another net's Metal1, Via1 or Metal2 than its own inputs' nets"
