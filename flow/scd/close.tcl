# Top closing round on the routed top's own extraction

# The ECO (flow/scd/eco.tcl) repairs slew on the extraction of the route before it and then
# routes every net again, so it judges the nets that it leaves alone on wires that they no
# longer have. Each of runs/top-eco-08's three passes left one or two other nets over the
# sign-off's 0.8 ns at the slow corner (0.816 to 0.886 ns), whatever its margin. This round
# reads the extraction of the route that the sign-off reads, gives a strong driver to every net
# whose slew there exceeds the round's target, and routes only the nets that it changes, so
# that every other wire, and with it every other slew, stays as extracted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_close_in.odb 5_5_close_in.sdc

set ::clock_tree_built 1
read_sdc $::env(SCD_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The round's slew target, ns: 7/8 of the 0.8 ns limit, for the changes' own wires and the
# coupling that their new routes bring to their neighbours
set slew_target 0.70

# Each corner's wires, extracted by a session of its own from the routed database
# (flow/scd/extract.tcl: extraction reorders the wires, which the router then cannot read)
source $::env(PROJECT_ROOT)/flow/scd/extract.tcl
source $::env(PROJECT_ROOT)/flow/scd/route_procs.tcl
read_corners 5_5_close_before

# Report timing and the pins whose slew exceeds a bound at the slow corner
proc slow_slews {bound} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew > $bound} {
            lappend pins [list $slew $pin]
        }
    }
    # Output ports too, by their top-level pins: a port's slew is at its far end
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] eq "output"} {
            set slew [get_property $port slew_max]
            if {$slew > $bound} {
                lappend pins [list $slew [sta::get_port_pin $port]]
            }
        }
    }
    return [lsort -real -decreasing -index 0 $pins]
}
proc report_round {when} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s, corner %s: setup WNS %.3f ns, hold WNS %.3f ns" $when $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    set pins [slow_slews $::slew_target]
    puts "$when: [llength $pins] pins over $::slew_target ns of slew, [sta::max_slew_violation_count] over the limit"
    foreach entry [lrange $pins 0 19] {
        lassign $entry slew pin
        puts [format "  %.3f ns %s" $slew [get_full_name $pin]]
    }
}
report_round "Before the round"

# Note each net's pins and each instance's place and master before the edits
proc pin_names {db_net} {
    return [lsort [lmap iterm [$db_net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [pin_names $net]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# A strong driver for each net over the target
# A 1x to 4x buffer or inverter is sized to the kit's 8x; any other driver (a logic gate, a
# register, a macro or strip pin) gets an 8x buffer beside its pin that takes over every load,
# so that the weak driver sees only a short stub. pass b's o21ai_1 drove 200 um at 0.868 ns.
# The nets over the target, each by its driver, are listed before any edit, since a buffer
# moves the loads that the list names onto its own new net.
set drivers [dict create]
foreach entry [slow_slews $slew_target] {
    set pin [lindex $entry 1]
    if {[$pin is_top_level_port]} {
        # A port's pin names no net in the timer: take the port's net from the database
        set net [sta::find_net [[[$block findBTerm [get_full_name $pin]] getNet] getName]]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
        continue
    }
    set driver {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![$pin is_top_level_port]} {
            lappend driver $pin
        }
    }
    if {[llength $driver] != 1} {
        puts "Net [get_full_name $net]: [llength $driver] driver pins, left alone"
        continue
    }
    dict set drivers [get_full_name $driver] [list $driver $net]
}
set sized 0
set buffered 0
dict for {driver_name entry} $drivers {
    lassign $entry driver net
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind strength] && $strength < 8} {
        replace_cell $cell sg13g2_${kind}_8
        incr sized
        puts "Net [get_full_name $net]: driver [get_full_name $cell] sized from $master to sg13g2_${kind}_8"
        continue
    }
    set db_net [sta::sta_to_db_net $net]
    set loads {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    # An output port's net whose driver is already strong: a chain of 8x buffers along the
    # path to the port, one every 1.2 mm or less. The port buffers of the 1.3 top's scan outputs
    # stand in the west column, up to 3.4 mm of route from their ports on the north edge, where
    # a first round read 1.38 ns; one buffer halfway still left about 0.95 ns on estimated wires.
    set bterms [$db_net getBTerms]
    if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "OUTPUT"} {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found drv_x drv_y
        set port_box [[lindex $bterms 0] getBBox]
        set core [$block getCoreArea]
        set inset [expr {40 * $dbu}]
        set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
        set port_x [expr {min(max($port_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set port_y [expr {min(max($port_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
        # The path runs first across to the port's edge, then along it
        set across_y [expr {[$port_box yMin] >= [$core yMax] || [$port_box yMax] <= [$core yMin]}]
        set dx [expr {$port_x - $drv_x}]
        set dy [expr {$port_y - $drv_y}]
        set length [expr {abs($dx) + abs($dy)}]
        set count [expr {int(ceil($length / (1200.0 * $dbu))) - 1}]
        if {$count < 1} {
            set count 1
        }
        set from_iterm [sta::sta_to_db_pin $driver]
        $from_iterm disconnect
        set names {}
        for {set i 1} {$i <= $count} {incr i} {
            set along [expr {$length * $i / ($count + 1.0)}]
            if {$across_y} {
                set leg [expr {min($along, abs($dy))}]
                set y [expr {$drv_y + ($dy >= 0 ? $leg : -$leg)}]
                set x [expr {$drv_x + ($dx >= 0 ? $along - $leg : $leg - $along)}]
            } else {
                set leg [expr {min($along, abs($dx))}]
                set x [expr {$drv_x + ($dx >= 0 ? $leg : -$leg)}]
                set y [expr {$drv_y + ($dy >= 0 ? $along - $leg : $leg - $along)}]
            }
            set name "close_port_buffer_[incr buffered]"
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            $from_iterm connect $new_net
            [$inst findITerm A] connect $new_net
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            set from_iterm [$inst findITerm X]
            lappend names [format "%s at (%.1f, %.1f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        $from_iterm connect $db_net
        puts [format "Net %s: %.0f um from %s %s to the port, %d buffers: %s" [get_full_name $net] \
            [expr {$length / double($dbu)}] $master $driver_name $count [join $names ", "]]
        continue
    }
    if {[llength $loads] == 0 || [llength $bterms] > 0} {
        puts "Net [get_full_name $net]: no load pins or a port on it, left alone"
        continue
    }
    # Beside the driver: a cell's origin, or for a strip or macro the pin itself, since the
    # block's origin is its far corner (a first round put the buffer of u_strip0/scan_out[7]
    # there, and the stub to it read 1.31 ns of slew once routed)
    set db_inst [sta::sta_to_db_inst $cell]
    lassign [$db_inst getLocation] x y
    if {[[$db_inst getMaster] isBlock]} {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pin_x pin_y
        if {$found} {
            set x $pin_x
            set y $pin_y
        }
    }
    set name "close_buffer_[incr buffered]"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    puts "Net [get_full_name $net]: $name after $master $driver_name, beside it, for [llength $loads] loads"
}
puts "Closing edits: $sized drivers sized, $buffered buffers"

# Repair setup and hold on the extraction, when the release asks for it (CLOSE_TIMING = 1)
# The ECO repairs timing on estimates of the wires that its fresh route then lays, and on the
# 1.3 top that route came out 0.202 ns short of setup at the slow corner (the tag queue's read
# select and the sweep counter) and 0.028 ns short of output hold at the fast corner. Repair
# estimates only the nets that it changes, so the rest keep their extracted wires. scan_en is
# held at 0 for setup, since the flow's constraints time it at the functional period while
# only shift, at 40 ns, times it at sign-off; hold is repaired with it free.
if {[info exists ::env(CLOSE_TIMING)] && $::env(CLOSE_TIMING) eq "1"} {
    estimate_parasitics -placement
    suppress_message STA 1648
    suppress_message STA 1650
    read_corners 5_5_close_before
    unsuppress_message STA 1648
    unsuppress_message STA 1650
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [$db_net getSigType] ni {POWER GROUND}
            && (![dict exists $pins_before [$db_net getName]]
                || [dict get $pins_before [$db_net getName]] ne [pin_names $db_net])} {
            est::estimate_parasitic_net $net
        }
    }
    sta::delays_invalid
    report_round "Before the timing repair"
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal -verbose
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -verbose
}

# Estimate the wires of the nets that the edits made or reconnected
# read_spef keeps parasitics only for the nets that it read; a changed net is estimated from
# its placement until it is routed and extracted again.
set estimated 0
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$db_net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $db_net]} {
        est::estimate_parasitic_net $net
        incr estimated
    }
}
sta::delays_invalid
puts "Estimated the wires of $estimated new or reconnected nets"
report_round "After the edits, their wires estimated"

# Legalize the new and resized cells with every other cell locked, so that its wires stay
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
        && [dict get $insts_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Legalized with [llength $locked] cells locked"

# Clear the wires of every net whose pins changed or whose cells moved or changed
set cleared {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $insts_before $inst_name]
            || [dict get $insts_before $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$changed} {
        lappend cleared $name
    }
}
puts "Nets to route again: [llength $cleared]"
global_route -end_incremental
global_connect

# Route the changed nets, then repair antennas on them until the router's check finds none
clear_listed_nets
clear_rule_nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_close_drc.rpt -verbose 1
set antenna_nets [check_antennas]
puts "Antenna nets after the closing route: $antenna_nets"
for {set round 1} {$round <= 4 && $antenna_nets > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    global_connect
    clear_listed_nets
    clear_rule_nets
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_close_antennas_$round.rpt -verbose 1
    set remaining [check_antennas]
    puts "Closing antenna round $round: $antenna_nets nets before, $remaining after"
    if {$remaining >= $antenna_nets} {
        break
    }
    set antenna_nets $remaining
}
check_antennas -report_file $::env(REPORTS_DIR)/close_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}

# Fill the rows again and write the result
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Extract the result in a session of its own and report it
set dir $::env(RESULTS_DIR)/close_after
file mkdir $dir
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.sdc $dir
exec env RESULTS_DIR=$dir EXTRACT_STEM=5_5_close_after $::env(OPENROAD_EXE) -no_init -exit -threads 1 \
    $::env(PROJECT_ROOT)/flow/scd/extract.tcl >$::env(LOG_DIR)/5_5_close_extract_after.log 2>@1
foreach corner {slow fast} {
    read_spef -corner $corner $dir/5_5_close_after_$corner.spef
}
file delete -force $dir
report_round "After the round, extracted"
