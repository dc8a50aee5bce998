# Strip closing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Time from the project's constraints and the extracted wires
# The sign-off run found slew misses on long enable nets, one clock buffer over the fanout
# limit and hold misses at the hand-off outputs at the fast corner; these are judged here on
# the routed strip's extracted parasitics.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/scd_strip.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take out the fill, which the edits need room from
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every instance's place and every net's pins before a round of edits
proc note_layout {} {
    set ::eco_places [dict create]
    set ::eco_masters [dict create]
    foreach inst [$::block getInsts] {
        dict set ::eco_places [$inst getName] [$inst getLocation]
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::eco_pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set ::eco_pins [$net getName] [llength [$net getITerms]]
        }
    }
}

# Clear the wires of every net whose pins changed or moved
proc clear_changed_wires {} {
    set cleared 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] != [llength [$net getITerms]]}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $::eco_places [$inst getName]] || [dict get $::eco_places [$inst getName]] ne [$inst getLocation]} {
                set changed 1
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "Cleared the wires of $cleared nets"
}

# Route the changed nets, and repair antennas until the router's check finds none
# Each detailed route takes about ten minutes on four threads, so the ECO stops after six, and
# a repair that leaves as many antenna nets as before ends the repairs.
set ::routes_left 6
proc route_changes {round} {
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    incr ::routes_left -1
    set antenna_round 0
    set antennas [check_antennas]
    while {$antennas > 0 && $::routes_left > 0} {
        incr antenna_round
        puts "ECO round $round: antenna repair $antenna_round on $antennas nets"
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
        incr ::routes_left -1
        set before $antennas
        set antennas [check_antennas]
        if {$antennas >= $before} {
            puts "ECO round $round: antenna repair $antenna_round left $antennas nets, stopped"
            break
        }
    }
}

# Extract the routed wires and time on them
# extract_parasitics drops the router's patches from the database that it runs in, which then
# breaks the minimum-area rules on thousands of wires, so it runs on a copy in a session of
# its own.
proc extract_wires {round} {
    set copy $::env(RESULTS_DIR)/5_eco_round$round.odb
    set spef $::env(RESULTS_DIR)/5_eco_round$round.spef
    write_db $copy
    exec env EXTRACT_ODB=$copy EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -exit \
        -threads $::env(NUM_CORES) $::env(PROJECT_ROOT)/flow/scd_strip/extract.tcl \
        >$::env(LOG_DIR)/5_eco_extract$round.log 2>@1
    read_spef $spef
    file delete $copy $spef
}

# Legalize the new and resized cells only
# Every other cell is locked, so that its wires stay.
proc legalize_changes {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_places $name]
            && [dict get $::eco_places $name] eq [$inst getLocation]
            && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Place a net's new driver at a point in microns and type the net as its feed
proc place_driver {net x y} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set feed [[$inst findITerm A] getNet]
    [sta::sta_to_db_net $net] setSigType [$feed getSigType]
}

# Report the clock pins over a slew and the port registers' spread
proc report_clocks {label} {
    set slow_pins 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property $pin slew_max_rise] > $::clock_pin_slew} {
            incr slow_pins
        }
    }
    set mean [mean_clock_arrival clk slow]
    set worst 0.0
    set worst_name ""
    foreach pin $::port_clock_pins {
        set arrival [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
        if {abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_name [get_full_name $pin]
        }
    }
    puts [format "%s: %d clock pins over %.3f ns at the slow corner; port registers within %.3f ns of the mean %.3f ns (worst %s)" \
        $label $slow_pins $::clock_pin_slew $worst $mean $worst_name]
}

note_layout
global_route -start_incremental

# Split clock nets over the fanout limit
# A new buffer of the driver's type takes the loads east of the loads' mean x, fed from the
# driver's own input, so both halves keep the same depth.
set fanout_limit 8
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match "clknet*" [$net getName]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} {
        continue
    }
    set driver_inst [$driver getInst]
    set driver_input ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            set driver_input $iterm
        }
    }
    if {$driver_input eq "" || ![string match "sg13g2_buf*" [[$driver_inst getMaster] getName]]} {
        puts "Clock net [$net getName]: [llength $loads] loads on a driver that is not a buffer, left alone"
        continue
    }
    set xs {}
    foreach iterm $loads {
        lappend xs [lindex [[$iterm getInst] getLocation] 0]
    }
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set sorted [lsort -integer -index 1 [lmap iterm $loads x $xs {list $iterm $x}]]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name "eco_split_[incr split_count]"
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set half_net [odb::dbNet_create $block "${name}_net"]
    $half_net setSigType CLOCK
    set moved_xs {}
    set moved_ys {}
    foreach pair $moved {
        set iterm [lindex $pair 0]
        lappend moved_xs [lindex [[$iterm getInst] getLocation] 0]
        lappend moved_ys [lindex [[$iterm getInst] getLocation] 1]
        $iterm disconnect
        $iterm connect $half_net
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect [$driver_input getNet]
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $half_net
        }
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$moved_xs] / [llength $moved_xs]}] \
        [expr {[tcl::mathop::+ {*}$moved_ys] / [llength $moved_ys]}]
    $buffer setPlacementStatus PLACED
    puts "Clock net [$net getName]: [llength $loads] loads, [llength $moved] moved to $name"
}
global_connect

# Find the port registers
# They are the registers that the ports feed or that feed the ports, with scan held off as in
# the functional mode; their clock arrivals must lie within 0.5 ns of the mean arrival of all
# registers. The late arrival at the slow corner over the derate is the arrival that counts.
set late_derate 1.05
set_case_analysis 0 [get_ports scan_en]
set port_cells [dict create]
set inputs [get_ports -filter "direction == input && name != clk"]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        dict set port_cells [get_full_name $cell] $cell
    }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        dict set port_cells [get_full_name $cell] $cell
    }
}
unset_case_analysis [get_ports scan_en]
set port_clock_pins {}
dict for {name cell} $port_cells {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$pin ne ""} {
        lappend port_clock_pins $pin
    }
}
puts "Port registers: [llength $port_clock_pins]"
set clock_pin_slew 0.15
report_clocks "Before the ECO"

# Repeat long leaf clock nets
# A few registers behind the write-data gates hang on one leaf over a millimetre of wire, and
# their clock pins switch over 150 ps at the typical corner. Each group of far loads gets a
# chain of buffers from the driver, one every 500 um, the last beside the group.
set repeat_count 0
set repeat_span 500.0
set far_nets [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max_rise] > $clock_pin_slew} {
        set net [get_nets -of_objects $pin]
        dict set far_nets [get_full_name $net] $net
    }
}
dict for {net_name sta_net} $far_nets {
    set driver [get_pins -of_objects $sta_net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "Clock net $net_name: no driver cell, left alone"
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
    set driver_x [expr {$driver_x / double($dbu)}]
    set driver_y [expr {$driver_y / double($dbu)}]

    # Group the far loads by place
    set groups {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {abs($x - $driver_x) + abs($y - $driver_y) < $repeat_span / 2} {
            continue
        }
        set found -1
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) < $repeat_span / 2} {
                set found $index
            }
        }
        set entry [list $x $y $pin]
        if {$found < 0} {
            lappend groups [list [list $x $y] [list $entry]]
        } else {
            lset groups $found 1 [concat [lindex $groups $found 1] [list $entry]]
        }
    }

    # Chain buffers toward each group
    foreach group $groups {
        set entries [lindex $group 1]
        set sum_x 0.0
        set sum_y 0.0
        set load_pins {}
        foreach entry $entries {
            lassign $entry x y pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend load_pins $pin
        }
        set group_x [expr {$sum_x / [llength $entries]}]
        set group_y [expr {$sum_y / [llength $entries]}]
        set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
        set stages [expr {max(1, int(ceil($distance / $repeat_span)))}]
        set feed [get_nets -of_objects [lindex $load_pins 0]]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set name "eco_clock_repeat_[incr repeat_count]"
            insert_buffer -net $feed -load_pins $load_pins -buffer_cell sg13g2_buf_8 \
                -buffer_name $name -net_name "${name}_net"
            set fraction [expr {double($stage) / $stages}]
            set feed [get_nets -of_objects [lindex $load_pins 0]]
            place_driver $feed [expr {$driver_x + $fraction * ($group_x - $driver_x)}] \
                [expr {$driver_y + $fraction * ($group_y - $driver_y)}]
        }
        puts [format "Clock net %s: %d loads %.0f um away, %d repeaters" $net_name [llength $entries] $distance $stages]
    }
}

# Buffer input ports far from their first cell
# Some of the strip's west pins feed input buffers placed beside their logic, up to a
# millimetre away, and the outside driver of the port budget switches that wire in over
# 0.6 ns. A buffer beside the pin takes the wire instead.
set port_buffer_count 0
set port_reach 300.0
set port_slew 0.6
foreach port $inputs {
    set term [$block findBTerm [get_full_name $port]]
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set reach 0.0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y))}]
    }
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$reach < $port_reach || $slew < $port_slew} {
        continue
    }
    set name "eco_port_buffer_[incr port_buffer_count]"
    set port_net [get_nets [get_full_name $port]]
    set loads [get_pins -of_objects $port_net]
    insert_buffer -net $port_net -load_pins $loads -buffer_cell sg13g2_buf_8 \
        -buffer_name $name -net_name "${name}_net"
    set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
    place_driver [get_nets -of_objects [lindex $loads 0]] [expr {min(max($pin_x, 5.0), $die_x - 5.0)}] $pin_y
    puts [format "Input %s: loads %.0f um from the pin at %.3f ns, buffered by %s" [$net getName] $reach $slew $name]
}

# Delay the early port registers
# The gated branches reach their registers up to 2 ns after the free ones, so the mean arrival
# lies late and the free port registers come over 0.4 ns before it. Each early group on a leaf
# gets its own branch through buffers of about 0.17 ns each at the slow corner, enough to
# bring it within 0.25 ns of the mean. A group can span 350 um of its leaf, so the buffers are
# buf_4: with buf_2 such a group's clock pins switched in 188 ps at the typical corner.
set port_lead 0.32
set port_target 0.22
set delay_step 0.17
set mean [mean_clock_arrival clk slow]
set early [dict create]
set leaf_nets [dict create]
foreach pin $port_clock_pins {
    set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
    if {$arrival < $mean - $port_lead} {
        set leaf [get_nets -of_objects $pin]
        dict lappend early [get_full_name $leaf] [list $pin $arrival]
        dict set leaf_nets [get_full_name $leaf] $leaf
    }
}
set delay_count 0
foreach net_name [dict keys $early] {
    set load_pins {}
    set sum_x 0.0
    set sum_y 0.0
    set first 1e9
    foreach entry [dict get $early $net_name] {
        lassign $entry pin arrival
        lappend load_pins $pin
        set first [expr {min($first, $arrival)}]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    set stages [expr {min(3, max(1, int(ceil(($mean - $port_target - $first) / $delay_step))))}]
    set feed [dict get $leaf_nets $net_name]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set name "eco_port_delay_[incr delay_count]"
        insert_buffer -net $feed -load_pins $load_pins -buffer_cell sg13g2_buf_4 \
            -buffer_name $name -net_name "${name}_net"
        set feed [get_nets -of_objects [lindex $load_pins 0]]
        place_driver $feed [expr {$sum_x / [llength $load_pins]}] [expr {$sum_y / [llength $load_pins]}]
    }
}
puts "Port registers delayed: [dict size $early] leaf groups, $delay_count buffers"

# Take late port registers from the net above their leaf
# Only where that net drives fewer than the kit's fanout limit of 8.
set port_lag 0.36
set moved_count 0
foreach pin $port_clock_pins {
    set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
    if {$arrival < $mean + $port_lag} {
        continue
    }
    set leaf [get_nets -of_objects $pin]
    set leaf_driver [get_pins -of_objects $leaf -filter "direction == output"]
    set leaf_cell [get_cells -of_objects $leaf_driver]
    if {![string match "sg13g2_buf*" [get_property $leaf_cell ref_name]]} {
        continue
    }
    set upper [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $leaf_cell -filter "direction == input"]]]
    if {[llength [$upper getITerms]] >= 8} {
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lassign [[sta::sta_to_db_inst $leaf_cell] getLocation] leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > 200 * $dbu} {
        continue
    }
    set clock_term [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    $clock_term disconnect
    $clock_term connect $upper
    incr moved_count
    puts [format "Port register %s at %.3f ns: clock taken from %s" [get_full_name $pin] $arrival [$upper getName]]
}
puts "Port registers moved up their branch: $moved_count"
report_clocks "After the clock edits"

# Repair slew, capacitance and hold on the extracted wires
# The margin of 20% holds slews under 0.64 ns where the wires are known; new nets are judged
# again once routed and extracted.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -verbose
}
legalize_changes
clear_changed_wires
route_changes 1
extract_wires 1

# Repair again on the new extraction until clean, in up to two more rounds
for {set round 2} {$round <= 3} {incr round} {
    set slew_misses [sta::max_slew_violation_count]
    set capacitance_misses [sta::max_capacitance_violation_count]
    set hold_slack [sta::worst_slack -min]
    set setup_slack [sta::worst_slack -max]
    set antennas [check_antennas]
    puts [format "ECO round %d: %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns, %d antenna nets" \
        [expr {$round - 1}] $slew_misses $capacitance_misses $setup_slack $hold_slack $antennas]
    report_check_types -max_slew -max_capacitance -violators
    report_clocks "ECO round [expr {$round - 1}]"
    if {$slew_misses == 0 && $capacitance_misses == 0 && $hold_slack > -0.02 && $setup_slack >= 0 && $antennas == 0} {
        break
    }
    if {$::routes_left == 0} {
        puts "ECO round $round: no detailed route left, stopped"
        break
    }
    note_layout
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    if {$setup_slack < 0} {
        repair_timing -setup -verbose
    }
    legalize_changes
    clear_changed_wires
    route_changes $round
    extract_wires $round
}

# Fill the rows again and report
filler_placement $::env(FILL_CELLS)
global_connect
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clocks "After the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
