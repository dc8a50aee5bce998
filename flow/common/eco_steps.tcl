# Steps of the release 1.1 ECO stages at both levels

# Find the timing pin of a database instance
# Database names escape the brackets of a bus bit, and the timer's patterns need them escaped
# the other way round.
proc sta_pin {inst pin} {
    set name [string map {\\ ""} [$inst getName]]
    set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
    if {[llength $pins] != 1} {
        error "no timing pin $pin on [$inst getName]"
    }
    return $pins
}

# Report setup, hold and the slew and capacitance misses
# The timer's fanout check crashes in this release of OpenROAD (CheckFanouts::check), so the
# fanout of the nets that the ECO touches is counted by check_fanouts below, and the sign-off's
# electrical check judges every net.
proc report_eco_state {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" \
        $label [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
}

# Stop when a 1.0 cell has moved, changed size or gone
# note_layout recorded every cell before the edits.
proc check_start_places {} {
    set changed 0
    dict for {name place} $::close_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            puts "1.0 cell $name is gone"
            incr changed
        } elseif {[$inst getLocation] ne $place} {
            puts "1.0 cell $name moved from $place to [$inst getLocation]"
            incr changed
        } elseif {[[$inst getMaster] getName] ne [dict get $::close_masters $name]} {
            puts "1.0 cell $name changed from [dict get $::close_masters $name] to [[$inst getMaster] getName]"
            incr changed
        }
    }
    if {$changed > 0} {
        error "$changed cells of 1.0 moved, changed or gone"
    }
    puts "Every 1.0 cell is where it was, at its size"
}

# Report each new flop's clock leaf and arrival against its neighbour's
# The list holds pairs of a new flop and the 1.0 flop that it sits beside.
proc report_stage_clocks {pairs} {
    puts [format "%-40s %-28s %6s %9s %9s %9s" flop "clock leaf" fanout arrival neighbour difference]
    foreach {flop neighbour} $pairs {
        set leaf [[$flop findITerm CLK] getNet]
        set arrival [get_property [sta_pin $flop CLK] arrival_max_rise]
        set other [get_property [sta_pin $neighbour CLK] arrival_max_rise]
        puts [format "%-40s %-28s %6d %9.3f %9.3f %9.3f" [$flop getName] [$leaf getName] \
            [expr {[llength [$leaf getITerms]] - 1}] $arrival $other [expr {$arrival - $other}]]
    }
}

# Count the loads of every net that a new cell joins
# The kit's Liberty allows eight loads on a net, clock nets included.
proc check_fanouts {} {
    set over 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::close_places [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$loads > 8 && ![info exists seen([$net getName])]} {
                set seen([$net getName]) 1
                puts "Net [$net getName] has $loads loads, over the limit of 8"
                incr over
            }
        }
    }
    puts "Nets of new cells over the fanout limit: $over"
    return $over
}

# Delay the new paths whose hold slack is under a margin
# The resizer's hold repair runs without a margin, since a margin would also delay 1.0 input
# paths. A path whose endpoint is a new cell, or a 1.0 pin on a new net (the scan hop after a
# new flop), gets a delay cell at the endpoint while its slack is under the margin. The names
# of the 1.0 cells and nets are those that note_layout recorded first, kept in ::start_cells and
# ::start_nets.
proc pad_new_hold {margin} {
    set padded 0
    for {set round 1} {$round <= 3} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} {
                continue
            }
            # Compare database names, whose bus brackets are escaped, unlike the timer's
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set net [get_nets -of_objects $pin]
            if {$inst eq "NULL" || $net eq ""} {
                puts "Hold pad: [get_full_name $pin] has no database cell or net, left alone"
                continue
            }
            set db_net [sta::sta_to_db_net $net]
            if {[dict exists $::start_cells [$inst getName]]
                && [dict exists $::start_nets [$db_net getName]]} {
                continue
            }
            lappend pins $pin $inst
        }
        if {[llength $pins] == 0} {
            break
        }
        foreach {pin inst} $pins {
            set name "eco1_hold_[incr padded]"
            # The new cell takes the hierarchy of its load and a number after the given name
            set added [insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name $name -net_name "${name}_net"]
            set buffer [sta::sta_to_db_inst $added]
            if {$buffer eq "NULL"} {
                error "hold pad $name was not added before [get_full_name $pin]"
            }
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts "Hold pad [$buffer getName] before [get_full_name $pin] (round $round)"
        }
        legalize_changes
    }
    puts "Delay cells added on new paths under $margin ns of hold slack: $padded"
}
