# Strip pin cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set input_buffer sg13g2_buf_4
set output_buffer sg13g2_buf_8

# Find the cell beside a pin's edge
proc pin_spot {bterm} {
    upvar block block core core die die row_height row_height dbu dbu
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [expr {round(2.0 * $dbu)}]
    if {[$box xMin] <= [$die xMin]} {
        return [list [expr {[$core xMin] + $inset}] $y]
    } elseif {[$box xMax] >= [$die xMax]} {
        return [list [expr {[$core xMax] - $inset - round(10.0 * $dbu)}] $y]
    } elseif {[$box yMax] >= [$die yMax]} {
        return [list $x [expr {[$core yMax] - $row_height}]]
    }
    return [list $x [$core yMin]]
}

# Return the cells that a port net meets through buffers, nearest first
# An input's chain ends at its first register, an output's at the register behind its buffers.
proc port_chain {net direction {registers 1}} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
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
                    if {$registers} {
                        lappend found $inst
                    }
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

# Return the buffer that a port net meets first
proc port_buffer {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
            return $inst
        }
    }
    return ""
}

# Buffer the hand-off beside its pins
# The neighbour's register drives the channel and the receiving pin's wire into the strip, so
# an unbuffered pin showed the top 139 fF and a weak drive. Each hand-off input gets a buffer
# at its pin and each output a strong driver at its pin. Repair keeps buffers on ports, and a
# dont_touch on them would stop it buffering the strip's own wire ahead of them (RSZ-3006).
set db [ord::get_db]
set moved 0
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match hn_* $name] && ![string match hs_* $name]} {
        continue
    }
    set direction [$bterm getIoType]
    set buffer [port_buffer [$bterm getNet] $direction]
    if {$buffer eq ""} {
        lappend missing $name
        continue
    }
    set master [$db findMaster [expr {$direction eq "INPUT" ? $input_buffer : $output_buffer}]]
    $buffer swapMaster $master
    lassign [pin_spot $bterm] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    incr moved
}
puts "Hand-off pin buffers placed: $moved"
if {[llength $missing] > 0} {
    error "hand-off pins without a port buffer: [lrange $missing 0 9]"
}

# Move the registers of the outputs that the top's far logic reads
# dem_ready left its register in the bank row, 2.3 mm from its pin, and took 4.5 ns from the
# clk pin to the port at the slow corner. The register and its buffers now stand at the pin,
# and the strip's own wire lies ahead of the register.
set far_outputs {dem_ready bist_fail* cl_*}
set register_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set far 0
    foreach pattern $far_outputs {
        if {[string match $pattern $name]} {
            set far 1
        }
    }
    if {!$far || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    lassign [pin_spot $bterm] x y
    foreach inst [port_chain [$bterm getNet] OUTPUT] {
        $inst setLocation $x $y
        if {[[$inst getMaster] isSequential]} {
            incr register_count
        }
    }
}
puts "Output registers moved beside their pins: $register_count"
