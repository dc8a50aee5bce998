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
proc balance_branches {insertion estimate} {
    set block [ord::get_db_block]
    set branches {}
    foreach driver {clk_west_buffer clk_north_buffer clk_east_buffer} {
        lappend branches [list $driver [branch_sinks $driver] 0.0 clk]
    }
    lappend branches [list clk_trunk_buffer [branch_sinks clk_trunk_buffer] $insertion clk]
    lappend branches [list aclk_root_buffer [branch_sinks aclk_root_buffer] 0.0 aclk]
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
    set table_lead 0.5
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
