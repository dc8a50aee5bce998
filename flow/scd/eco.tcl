# Top closing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Time from the project's constraints and the routed wires' extraction
# The sign-off run of the first routed top found slew on the test-mode net and on long wires,
# capacitance on the sun tables' outputs, setup on the tag path to the east column, hold at a
# few loader registers and output hold at the east column's pins. The flow repaired them on
# estimated wires; here they are repaired on extracted ones.
set ::clock_tree_built 1
read_sdc $::env(SCD_SDC)
set_propagated_clock [all_clocks]

# Read the wires that the extraction stage wrote for each corner
# Extraction reorders the database's wires, which the detailed router then cannot read, so it
# ran in a session of its own.
source $::env(PROJECT_ROOT)/flow/scd/extract.tcl
read_corners 5_4_eco_before

# Report the misses that the edits address
proc report_misses {when} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $when $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    set file $::env(REPORTS_DIR)/5_4_eco_[string map {" " _} [string tolower $when]].rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set in [open $file]
    set text [read $in]
    close $in
    puts "$when: [regexp -all {VIOLATED} $text] slew, capacitance and fanout violations ($file)"
}
report_misses "Before the ECO"

# Balance the branches again on the extracted wires
# The tree's balance rests on placement estimates. Routed, the east column's spine runs on the
# trunk's wide wires: on the first ECO'd top the registers' mean arrivals were 4.28 ns in the
# west column, 3.82 in the north band, 3.18 in the east column and 4.30 in the strips, and the
# tag path from the band to the east column missed setup by 1.23 ns.
source $::env(PROJECT_ROOT)/flow/scd/clock_balance.tcl
join_copies {clk_west_buffer clk_north_buffer clk_east_buffer clk_trunk_buffer aclk_root_buffer clk_tables_buffer}
balance_branches [strip_insertion] 0
report_misses "After the balance"

# Take out the fill, which the edits need room from
remove_fillers

# Note every instance's place and every net's pins before the edits
# A net keeps its wire only if it joins the same pins as before: a buffer put on a two-pin net
# leaves the count alone but moves the load.
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $names]
}
set pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# Repair slew and capacitance
# test_mode is held at 0 by case analysis outside test, so the flow never buffered its
# 2,300 um net to the three reset synchronizers and the clock gates; sign-off times its slew
# in every mode. The repair runs with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# Repair setup without cloning, then hold
# The first routed top had an aclk root buffer cloned by setup repair, which left two aclk
# registers ahead of the balanced tree. The hold margin is 0.1 ns, twice the flow's: a route
# after the repair missed input hold by up to 0.042 ns at 0.05 ns.
repair_timing -setup -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.1 -verbose

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
global_connect
report_misses "After the repairs, new wires estimated"

# Clear the wires of every net whose pins changed or moved
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "Cleared the wires of $cleared nets"

# Route the changed nets globally and hand the result to the detailed route's sessions
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_edited.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_edited.sdc
file delete $::env(RESULTS_DIR)/5_4_antenna_rounds
