# Top scan chains

set block [ord::get_db_block]

# Return the net that a scan input drives, past the port's input buffer
proc chain_source {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 1 && [string match sg13g2_buf_* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set output [[[lindex $sinks 0] getInst] findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$bterm getName]_buffered"]
            $output connect $net
        }
    }
    return $net
}

# Count the input pins on a net
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Give the top's own chains the scan inputs that drive nothing yet
# The strips' chains take the low bits of scan_in. Of the free bits, the three lowest carry the
# clk flops and the highest the aclk flops, so no chain changes clock.
set clk_chain_count 3
set free_chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    if {[sink_count [chain_source $block $bterm]] == 0} {
        lappend free_chains $bit
    }
}
set free_chains [lsort -integer $free_chains]
if {[llength $free_chains] != $clk_chain_count + 1} {
    error "expected [expr {$clk_chain_count + 1}] free scan inputs for the top's chains, found scan_in $free_chains"
}
set chains_by_clock [dict create clk [lrange $free_chains 0 end-1] aclk [lrange $free_chains end end]]
puts "Top chains: clk on scan_in [dict get $chains_by_clock clk], aclk on scan_in [dict get $chains_by_clock aclk]"

# Find the middle of the scan pins on the north edge
set pin_x 0
set pin_y 0
set pin_count 0
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2}]
    incr pin_count
}
set pin_x [expr {$pin_x / double($pin_count)}]
set pin_y [expr {$pin_y / double($pin_count)}]

# Measure the angle clockwise from the scan pins around the die's centre
# The top's logic lies in the bands and columns around the strip stack, so this angle orders
# the flops along that ring.
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set full_turn [expr {2 * acos(-1)}]
set pin_angle [expr {atan2($pin_y - $center_y, $pin_x - $center_x)}]

# Find or make the net on a flop's Q
proc output_net {block inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# Drive an output port from a net through a new buffer beside the pin
proc add_port_buffer {block bterm net} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "${name}_buffer"]
    set port_net [odb::dbNet_create $block "${name}_port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Drive a scan output from a chain's last flop
# The port keeps its output buffer, whose input moves to the new net, or gets one if the
# port was tied. The old driver, a tie cell in the RTL, goes once nothing else hangs on its net.
proc connect_chain_end {block bterm net} {
    set old [$bterm getNet]
    set driver "NULL"
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm A]
        set old [$pin getNet]
        $pin disconnect
        $pin connect $net
    } else {
        add_port_buffer $block $bterm $net
    }
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0 || [sink_count $old] > 0} {
        return
    }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                incr used
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $old
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first_stage_pattern {*meta_q*}
dict for {clock ports} $chains_by_clock {

    # Collect the clock's scan flops in ring order
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set angle [expr {$pin_angle - atan2($y - $center_y, $x - $center_x)}]
        set angle [expr {$angle - $full_turn * floor($angle / $full_turn)}]
        lappend flops [list $inst $angle $x $y]
    }
    set flops [lsort -real -index 1 $flops]
    set chain_count [llength $ports]
    set flop_count [llength $flops]
    set arc_size [expr {int(ceil($flop_count / double($chain_count)))}]
    puts "Stitching $flop_count $clock scan flops into $chain_count chains"

    foreach port $ports {

        # Take the next arc of the ring
        set arc [lrange $flops 0 [expr {$arc_size - 1}]]
        set flops [lrange $flops $arc_size end]

        # Start the arc at its end nearer the scan pins
        set head [lindex $arc 0]
        set tail [lindex $arc end]
        if {hypot([lindex $tail 2] - $pin_x, [lindex $tail 3] - $pin_y) < hypot([lindex $head 2] - $pin_x, [lindex $head 3] - $pin_y)} {
            set arc [lreverse $arc]
        }

        # Run out along the arc on every other flop and back on the rest
        # The chain then starts and ends at the same end of its arc, so both port wires run to one place.
        set outward {}
        set inward {}
        set index 0
        foreach flop $arc {
            if {$index % 2 == 0} {
                lappend outward [lindex $flop 0]
            } else {
                lappend inward [lindex $flop 0]
            }
            incr index
        }
        set members [concat $outward [lreverse $inward]]

        # Keep a synchronizer first stage off the chain end
        # A chain that ends on a first stage would carry a foreign signal straight to scan_out.
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [string match $first_stage_pattern [[lindex $members $last] getName]]} {
            incr last -1
        }
        set moved [lindex $members $last]
        set members [lreplace $members $last $last]
        lappend members $moved

        # Stitch the chain from scan_in to scan_out
        set previous [chain_source $block [$block findBTerm "scan_in\[$port\]"]]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $block $inst]
        }
        connect_chain_end $block [$block findBTerm "scan_out\[$port\]"] $previous
        set first [[lindex $members 0] getName]
        set last [[lindex $members end] getName]
        puts "Chain $port ($clock): [llength $members] flops, $first to $last"
        puts $report "chain $port clock $clock length [llength $members] first $first last $last"
    }
}
close $report

# Take the placement's buffers off the scan enable
# Timing-driven placement buffered scan_en for the flops' first places, and the port registers
# have moved since, so the enable's tree is taken out here and repair builds it again on the
# final places. The port's own input buffer stays.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_sinks [$enable_net getITerms]
if {[llength $enable_sinks] == 1 && [string match sg13g2_buf_* [[[[lindex $enable_sinks 0] getInst] getMaster] getName]]} {
    set enable_net [[[[lindex $enable_sinks 0] getInst] findITerm X] getNet]
}
set frontier [list $enable_net]
set tree_buffers {}
set tree_nets {}
set enable_pins {}
while {[llength $frontier] > 0} {
    set next_frontier {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend tree_buffers $inst
                set output_net [[$inst findITerm X] getNet]
                if {$output_net ne "NULL"} {
                    lappend tree_nets $output_net
                    lappend next_frontier $output_net
                }
            } else {
                lappend enable_pins $iterm
            }
        }
    }
    set frontier $next_frontier
}
foreach iterm $enable_pins {
    $iterm disconnect
    $iterm connect $enable_net
}
foreach inst $tree_buffers {
    odb::dbInst_destroy $inst
}
foreach net $tree_nets {
    odb::dbNet_destroy $net
}
puts "Scan enable: removed [llength $tree_buffers] placement buffers, [llength $enable_pins] pins on [$enable_net getName]"

# Connect the supplies of the new port buffers
global_connect
