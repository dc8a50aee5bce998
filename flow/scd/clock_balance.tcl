# Top clock branch balance, shared by the tree stage and the closing ECO

# Read the strips' insertion delay from their slow timing view
# The view gives the earliest and latest latency from the strip's clk pin to its registers as
# min_ and max_clock_tree_path arcs on clk. Their midpoint stands for the strip's registers,
# which are clocked that much after the trunk reaches the pin.
proc strip_insertion {} {
    set view_file $::env(SCD_STRIP_LIB_PREFIX)_slow.lib
    set view_in [open $view_file]
    set view_text [read $view_in]
    close $view_in
    foreach side {min max} {
        set arc [string first ${side}_clock_tree_path $view_text]
        if {$arc < 0 || ![regexp -start $arc {cell_rise[^\{]*\{[^\}]*values\("([0-9.]+)"\)} $view_text -> tree($side)]} {
            error "no ${side}_clock_tree_path rise arc in $view_file"
        }
    }
    set insertion [expr {($tree(min) + $tree(max)) / 2.0}]
    puts [format "Strip insertion delay (slow view): %.3f to %.3f ns, balanced at %.3f ns" $tree(min) $tree(max) $insertion]
    return $insertion
}

# Return the late arrival of a clock's rising edge at a pin at the slow corner, in ns
# A path tag may carry a later edge of the clock (the crossing to tck counts from one), so
# the arrival is taken modulo the period; every latency here is far below it.
proc late_arrival {pin {clock_name clk}} {
    sta::worst_slack_cmd max
    set period [[sta::find_clock $clock_name] period]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
            continue
        }
        if {$corner eq "slow" && $clock eq $clock_name && $mark eq "^"} {
            set arrival [$path arrival]
            set arrival [expr {$arrival - floor($arrival / $period) * $period}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no slow-corner arrival of $clock_name at [get_full_name $pin]"
    }
    return [sta::time_sta_ui $latest]
}

# Return a root driver with the copies that the tree builder's repair cloned from it
# A copy takes part of the driver's sinks. Only copies fed from the driver's own input count
# in its branch: they see the same delay cells.
proc root_copies {driver} {
    set block [ord::get_db_block]
    set input [[[$block findInst $driver] findITerm A] getNet]
    set copies [list $driver]
    foreach inst [$block getInsts] {
        if {[regexp "^clone_\\d+_$driver\$" [$inst getName]] && [[$inst findITerm A] getNet] eq $input} {
            lappend copies [$inst getName]
        }
    }
    return $copies
}

# Give a cloned root driver's registers a branch of their own from the original's input
# Timing repair ahead of the tree cloned aclk's root buffer and fed the copy from a long-wire
# buffer of the port's net, ahead of the delay cells that the balance puts before the root, so
# its 32 registers ran 2.7 ns early and the copy drove all 32 (runs/top-eco-01). aclk's tree
# ends about 1.8 mm from them. The copy's registers get a branch of their own: a repeater
# beside the root, repeaters at most repeat_um apart along the way, a driver at the registers'
# middle and one leaf buffer for each group of up to eight. The copy and the buffers that fed it
# alone go. The procedure returns the branch's first cell, which the balance delays to the mean
# of the clock's other registers.
# The branch starts ahead of the root's delay cells, so that the balance delays it by the
# difference alone. Fed behind them, as in runs/top-eco-03, the last delay cell drives the
# 490 um to the first repeater. With that wire estimated, aclk's own registers came 0.43 ns
# later at the slow corner and the branch 0.9 ns later still, so the balance would have
# delayed every other branch by about 1 ns.
proc adopt_clones {driver {group_size 8} {repeat_um 600.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set heads {}
    foreach inst [$block getInsts] {
        if {![regexp "^clone_\\d+_$driver\$" [$inst getName]]} {
            continue
        }
        set clone_name [$inst getName]
        set clone_net [[$inst findITerm X] getNet]
        set sinks {}
        set sx 0.0
        set sy 0.0
        foreach iterm [$clone_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set cx [expr {$sx / [llength $sinks] / $dbu}]
        set cy [expr {$sy / [llength $sinks] / $dbu}]
        # The branch's driver takes every register at their middle
        # insert_buffer appends a number to the names that it is given and returns the cell.
        set head [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 \
            -net [get_full_name [get_nets -of_objects [get_pins $clone_name/X]]] \
            -load_pins [lmap sink $sinks {lindex $sink 2}] -location [list $cx $cy] \
            -buffer_name ${driver}_adopted -net_name ${driver}_adopted_net]]
        set feed [[$block findInst $driver] findITerm A]
        while {1} {
            set feeder ""
            foreach iterm [[$feed getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set feeder [$iterm getInst]
                }
            }
            if {$feeder eq "" || ![string match ${driver}_delay* [$feeder getName]]} {
                break
            }
            set feed [$feeder findITerm A]
        }
        set root_input [get_full_name [get_nets -of_objects [get_pins [[$feed getInst] getName]/A]]]
        disconnect_pin [get_nets [get_full_name [get_nets -of_objects [get_pins $head/A]]]] [get_pins $head/A]
        connect_pin [get_nets $root_input] [get_pins $head/A]
        [[[$block findInst $head] findITerm X] getNet] setSigType CLOCK
        # One leaf buffer for each group of registers, west to east
        set sinks [lsort -integer -index 0 $sinks]
        for {set first 0} {$first < [llength $sinks]} {incr first $group_size} {
            set group [lrange $sinks $first [expr {$first + $group_size - 1}]]
            set gx 0.0
            set gy 0.0
            foreach sink $group {
                set gx [expr {$gx + [lindex $sink 0]}]
                set gy [expr {$gy + [lindex $sink 1]}]
            }
            set leaf [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 \
                -net [get_full_name [get_nets -of_objects [get_pins $head/X]]] \
                -load_pins [lmap sink $group {lindex $sink 2}] \
                -location [list [expr {$gx / [llength $group] / $dbu}] [expr {$gy / [llength $group] / $dbu}]] \
                -buffer_name ${driver}_adopted_leaf -net_name ${driver}_adopted_leaf_net]]
            [[[$block findInst $leaf] findITerm X] getNet] setSigType CLOCK
        }
        # Repeaters from the branch's driver back to the root, the last beside it
        lassign [[$block findInst $driver] getLocation] rx ry
        set rx [expr {$rx / double($dbu)}]
        set ry [expr {$ry / double($dbu)}]
        set length [expr {abs($cx - $rx) + abs($cy - $ry)}]
        set count [expr {int(ceil($length / $repeat_um)) - 1}]
        for {set k $count} {$k >= 0} {incr k -1} {
            set f [expr {double($k) / ($count + 1)}]
            set repeater [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -net $root_input -load_pins [list $head/A] \
                -location [list [expr {$rx + $f * ($cx - $rx)}] [expr {$ry + $f * ($cy - $ry)}]] \
                -buffer_name ${driver}_adopted_repeater -net_name ${driver}_adopted_repeater_net]]
            [[[$block findInst $repeater] findITerm X] getNet] setSigType CLOCK
            set head $repeater
        }
        puts [format "Registers of %s: %d on a branch of %d repeaters, a driver and %d leaves from ahead of %s's delay cells, %.0f um" \
            $clone_name [llength $sinks] [expr {$count + 1}] [expr {([llength $sinks] + $group_size - 1) / $group_size}] $driver $length]
        lappend heads $head
        # Remove the copy, then the buffers that fed it alone, back up the chain
        set old_net [[$inst findITerm A] getNet]
        set out_name [[[$inst findITerm X] getNet] getName]
        delete_instance [get_cells $clone_name]
        delete_net [get_nets $out_name]
        puts "Removed $clone_name and its net $out_name"
        while {$old_net ne "NULL"} {
            set loads 0
            set feeder ""
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set feeder [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads > 0 || $feeder eq "" || [llength [$old_net getBTerms]] > 0
                || ![string match sg13g2_buf_* [[$feeder getMaster] getName]]} {
                break
            }
            set next [[$feeder findITerm A] getNet]
            set name [$feeder getName]
            set net_name [$old_net getName]
            delete_instance [get_cells $name]
            delete_net [get_nets $net_name]
            puts "Removed $name, which fed the copy alone"
            set old_net $next
        }
    }
    return $heads
}

# Return the clock pins of the registers and macros behind a driver, through buffers
# Registers behind a clock gate sit on the gate's own tree, which the tree builder does not
# balance against its parent, so they are left out.
proc branch_sinks {driver} {
    set block [ord::get_db_block]
    set sinks {}
    set frontier {}
    foreach copy [root_copies $driver] {
        lappend frontier [[[$block findInst $copy] findITerm X] getNet]
    }
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                    continue
                }
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                set output "NULL"
                if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
                    set output [$inst findITerm X]
                }
                if {$output ne "NULL"} {
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } elseif {![string match sg13g2_*lgcp_* $master_name] && $master_name ne "sg13g2_antennanp"} {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

# Return the mean late arrival over a list of pins, plus an offset
proc mean_arrival {pins {offset 0.0} {clock_name clk}} {
    set sum 0.0
    foreach name $pins {
        set sum [expr {$sum + [late_arrival [get_pins $name] $clock_name]}]
    }
    return [expr {$sum / [llength $pins] + $offset}]
}

# Put delay cells ahead of a branch driver until its sinks are late enough
# Each step takes the largest cell that the remaining shortfall needs, then times again.
proc delay_branch {driver pins offset target {clock_name clk} {estimate 1}} {
    set block [ord::get_db_block]
    set inst [$block findInst $driver]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set added {}
    for {set step 0} {$step < 24} {incr step} {
        set shortfall [expr {$target - [mean_arrival $pins $offset $clock_name]}]
        if {$shortfall > 0.45} {
            set cell sg13g2_dlygate4sd3_1
        } elseif {$shortfall > 0.15} {
            set cell sg13g2_dlygate4sd1_1
        } elseif {$shortfall > 0.06} {
            set cell sg13g2_buf_2
        } else {
            break
        }
        set input_net [get_full_name [get_nets -of_objects [get_pins $driver/A]]]
        set load_pins [lmap copy [root_copies $driver] {string cat $copy /A}]
        # Name the new net apart from the cell, since a Verilog netlist keeps both in one name space
        insert_buffer -buffer_cell $cell -net $input_net -load_pins $load_pins -location $location \
            -buffer_name ${driver}_delay -net_name ${driver}_delayed
        if {$estimate} {
            estimate_parasitics -placement
        }
        lappend added $cell
    }
    puts [format "Delayed %s by %d cells (%s): %.3f ns against a target of %.3f ns" $driver [llength $added] \
        [join $added { }] [mean_arrival $pins $offset $clock_name] $target]
}

# Balance the regional trees, the strips' registers and aclk's tree, then the sun tables
# The strips' registers see the trunk's arrival at their clk pin plus the insertion delay. aclk
# is divided from clk outside with aligned edges, so its registers join the balance. The
# latest branch sets the target and the others are delayed to meet it. With estimate 0 the
# wires keep the parasitics that were read, and new delay cells' nets go without.
# Further branches, such as a root copy's registers, come as pairs of driver and clock.
proc balance_branches {insertion estimate {extra {}}} {
    set block [ord::get_db_block]
    set branches {}
    foreach driver {clk_west_buffer clk_north_buffer clk_east_buffer} {
        lappend branches [list $driver [branch_sinks $driver] 0.0 clk]
    }
    lappend branches [list clk_trunk_buffer [branch_sinks clk_trunk_buffer] $insertion clk]
    lappend branches [list aclk_root_buffer [branch_sinks aclk_root_buffer] 0.0 aclk]
    foreach {driver clock_name} $extra {
        lappend branches [list $driver [branch_sinks $driver] 0.0 $clock_name]
    }
    set target 0.0
    foreach branch $branches {
        lassign $branch driver pins offset clock_name
        set arrival [mean_arrival $pins $offset $clock_name]
        puts [format "Branch %s: %d sinks, mean arrival %.3f ns" $driver [llength $pins] $arrival]
        set target [expr {max($target, $arrival)}]
    }
    foreach branch $branches {
        lassign $branch driver pins offset clock_name
        delay_branch $driver $pins $offset $target $clock_name $estimate
    }

    # Give the trunk's new delay nets the trunk's rule
    # They lie on the path from the clk pin to the strips, which the rule covers end to end.
    foreach net [$block getNets] {
        if {[string match clk_trunk_buffer_delay* [$net getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            puts "Non-default rule clock_trunk on [$net getName]"
        }
    }

    # Clock the sun tables ahead of the sequencer's registers
    # The early macro clock gives the read path its time and covers most of the SRAM's input hold.
    # At a lead of 0.5 ns the sign-off of runs/top-eco-07 found two table reads 0.045 ns short of
    # setup (the table's 6.82 ns clock-to-output and four buffers to the read register), while
    # the tables' inputs kept 4.2 ns of setup slack and 0.14 ns of hold at the fast corner, which
    # an earlier table clock only widens. The lead is 0.8 ns.
    set table_lead 0.8
    set sequencer {}
    foreach pin [branch_sinks clk_north_buffer] {
        if {[string match u_sun_seq/* $pin]} {
            lappend sequencer $pin
        }
    }
    set tables [branch_sinks clk_tables_buffer]
    delay_branch clk_tables_buffer $tables 0.0 [expr {[mean_arrival $sequencer] - $table_lead}] clk $estimate
    puts [format "Sun tables clocked at %.3f ns, %.3f ns ahead of the sequencer's %d registers" \
        [mean_arrival $tables] [expr {[mean_arrival $sequencer] - [mean_arrival $tables]}] [llength $sequencer]]
}
