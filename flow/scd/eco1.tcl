# Top ECO of release 1.1

# The released top (runs/top-close-01) takes the 1.1 strip's views and gets spare clusters in
# its bands and columns. Every 1.0 cell stays where it is and keeps its size: the edits and
# repairs here only add cells and connections, and only the nets that they touch are routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(SCD_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the 1.0 stages' procedures and the ECO cell procedures
# The strip's closing round gives note_layout, legalize_changes and clear_changed_wires. Its
# extract_corners is then replaced by the top's, which the extraction sessions here run.
source $::env(PROJECT_ROOT)/flow/common/source_procs.tcl
source_procs $::env(PROJECT_ROOT)/flow/scd_strip/close.tcl
source_procs $::env(PROJECT_ROOT)/flow/scd/eco.tcl
source_procs $::env(PROJECT_ROOT)/flow/scd/close.tcl
source $::env(PROJECT_ROOT)/flow/scd/extract.tcl
source $::env(PROJECT_ROOT)/flow/scd/route_procs.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_steps.tcl

# Read each corner's extracted wires, with placement estimates as the source for the rest
# The estimator refused an inserted buffer after a net had been estimated alone, and the other
# way round (EST-0104, inconsistent parasitics state), so the wires are read afresh before the
# resizer works and before the nets that it changed are estimated.
proc read_wires {stem} {
    estimate_parasitics -placement
    read_corners $stem
}

# Connect the supplies of every cell
# global_connect skips a dont_touch cell (ODB-0383), and the spare gates are dont_touch.
proc connect_supplies {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# Repair what the timing as it stands puts over the limits, only by adding cells
# Each net over the closing round's slew target gets an 8x buffer beside its driver's pin,
# which takes over every load, so the driver keeps its size. Hold under the flow's margin gets
# the resizer's hold repair, which puts delay cells in front of registers. The wires of stem
# are read again first.
proc repair_changes {stem} {
    set drivers [dict create]
    foreach entry [slow_slews $::slew_target] {
        set net [get_nets -quiet -of_objects [lindex $entry 1]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$net eq "" || [llength $driver] != 1} {
            puts "Pin [get_full_name [lindex $entry 1]]: no net with one driver, left alone"
            continue
        }
        dict set drivers [get_full_name $driver] [list $driver $net]
    }
    set hold_slack [sta::worst_slack -min]

    read_wires $stem
    dict for {driver_name entry} $drivers {
        lassign $entry driver net
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
            puts "Net [get_full_name $net]: no load pins or a port on it, left alone"
            continue
        }
        set box [[sta::sta_to_db_pin $driver] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        set name "eco1_slew_buffer_[incr ::slew_buffers]"
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        puts "Net [get_full_name $net]: $name after $driver_name, for [llength $loads] loads"
    }
    if {$hold_slack < $::env(HOLD_SLACK_MARGIN)} {
        puts [format "Hold slack %.3f ns is under the margin of %.2f ns" $hold_slack $::env(HOLD_SLACK_MARGIN)]
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    }
    connect_supplies
    legalize_changes
    check_start_places
}

# Route the changed nets, then repair antennas on them until the router's check finds none
# The trunk's nets, which carry a non-default rule, are routed whole again: the router has
# left them open when it changed them unasked (flow/scd/route_procs.tcl).
proc route_eco_nets {tag} {
    clear_changed_wires
    global_route -end_incremental
    connect_supplies
    clear_listed_nets
    clear_rule_nets
    detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco1_${tag}_drc.rpt -verbose 1
    set antenna_nets [check_antennas]
    puts "Antenna nets after the $tag route: $antenna_nets"
    for {set round 1} {$round <= 4 && $antenna_nets > 0} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        check_placement -verbose
        connect_supplies
        clear_listed_nets
        clear_rule_nets
        detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco1_${tag}_antennas_$round.rpt -verbose 1
        set remaining [check_antennas]
        puts "Antenna round $round of the $tag route: $antenna_nets nets before, $remaining after"
        if {$remaining >= $antenna_nets} {
            break
        }
        set antenna_nets $remaining
    }
    if {![design_is_routed]} {
        error "Design has unrouted nets."
    }
    check_start_places
}

# Extract the routed design in a session of its own and read its wires
# The session reads a copy, so that the stage's own input stays for a try after DRT-1231.
proc extract_route {stem} {
    set dir $::env(RESULTS_DIR)/$stem
    file mkdir $dir
    write_db $dir/5_route.odb
    write_sdc -no_timestamp $dir/5_route.sdc
    exec env RESULTS_DIR=$dir EXTRACT_STEM=$stem $::env(OPENROAD_EXE) -no_init -exit -threads 1 \
        $::env(PROJECT_ROOT)/flow/scd/extract.tcl >$::env(LOG_DIR)/${stem}_extract.log 2>@1
    foreach corner {slow fast} {
        file rename -force $dir/${stem}_$corner.spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
    file delete -force $dir
    read_wires $stem
}

# Report the 1.0 top on the 1.1 strip views
# The timer's fanout count crashed (signal 11 in CheckFanouts::check) when no fanout report
# had run before it in the session, so the report comes first. The 1.0 top's fanout misses
# are nets with antenna diodes, which sign-off leaves aside.
read_wires 5_6_eco1_before
set slew_target 0.70
set slew_buffers 0
report_check_types -max_fanout -violators
report_eco_state "1.0 top"
report_round "1.0 top"

# Take out the fill and note the 1.0 layout
# The sign-off's frozen placement ignores fill, which is placed again at the end. The 1.0
# cells are held by their locked placement in each legalization and by check_start_places
# after it. They are not set dont_touch: the database then refuses the scan stitch's move of a
# 1.0 flop's scan input (ODB-0370), global_connect skips them and the resizer cannot buffer in
# front of them (ODB-1211).
remove_fillers
note_layout
set routed_pins [net_pins]
global_route -start_incremental

# Add the spare clusters
source $::env(PROJECT_ROOT)/flow/scd/spares.tcl

# Place the new cells with every 1.0 cell locked
connect_supplies
legalize_changes
check_start_places
estimate_changed_nets $routed_pins "After the spare cells"
report_round "After the spare cells"

# Repair on estimated wires, route and extract
repair_changes 5_6_eco1_before
read_wires 5_6_eco1_before
estimate_changed_nets $routed_pins "After the repairs"
report_round "After the repairs"
route_eco_nets first
extract_route 5_6_eco1_first
report_round "First route, extracted"

# Repair again on the extracted wires where the estimates fell short
# The estimates of the 1.0 nets that the edits reconnect can differ from their extracted
# wires, so the route may leave slew or hold that the repair before it did not see. Only the
# nets that this round changes are routed again.
if {[llength [slow_slews $slew_target]] > 0 || [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    note_layout
    set routed_pins [net_pins]
    global_route -start_incremental
    repair_changes 5_6_eco1_first
    route_eco_nets second
    extract_route 5_6_eco1_second
    report_round "Second route, extracted"
}
report_eco_state "1.1 top, extracted"
puts "Slew buffers: $slew_buffers"

# Fill, check and write
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
write_eco_report $::env(REPORTS_DIR)/eco1_cells.txt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
