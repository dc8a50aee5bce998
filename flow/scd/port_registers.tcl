# Top port registers by their pins

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [plan::strip_origin $block 0] strip_x
lassign [plan::master_size $block $plan::strip_master] strip_width

# Move the first and last registers of the west and east pins into their column
# The placer pulls a register toward its wider side, so the tag register went to the tag FIFO
# in the east column and its pin wire crossed the die within the 3.3 ns input budget. Each
# register that a west or east pin feeds or is fed by, with the buffers between, moves beside
# its pin; legalization and repair follow.
set column_x(west) [expr {[$core xMin] + round(20.0 * $dbu)}]
set column_x(east) [expr {round(($strip_x + $strip_width + $plan::halo_x + 20.0) * $dbu)}]
set skip {clk rst_n}

# Return the buffers and registers that a port net reaches through a chain of buffers
# Timing-driven placement has already buffered long port nets, so the chain can be several
# buffers long; each of them moves with its register.
proc port_chain {net direction} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
                    continue
                }
                if {[$master isSequential]} {
                    lappend found $inst
                } elseif {[string match sg13g2_buf_* [$master getName]]} {
                    lappend found $inst
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net ne "NULL" && $other_net ne $current && [$other_net getSigType] eq "SIGNAL"} {
                            lappend next_nets $other_net
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $found
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skip} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [[$block getDieArea] xMin]} {
        set side west
    } elseif {[$box xMax] >= [[$block getDieArea] xMax]} {
        set side east
    } else {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [port_chain $net [$bterm getIoType]] {
        lassign [$inst getLocation] x0 y0
        if {abs($x0 - $column_x($side)) + abs($y0 - $y) > round(100.0 * $dbu)} {
            $inst setLocation $column_x($side) $y
            incr moved
        }
    }
}
puts "Moved $moved port registers and buffers beside their pins"
