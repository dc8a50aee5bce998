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

# Take out the fill, which the edits need room from
remove_fillers

# Repair slew and capacitance
# test_mode is held at 0 by case analysis outside test, so the flow never buffered its
# 2,300 um net to the three reset synchronizers and the clock gates; sign-off times its slew
# in every mode. The repair runs with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# Repair setup without cloning, then hold
# The first routed top had an aclk root buffer cloned by setup repair, which left two aclk
# registers ahead of the balanced tree.
repair_timing -setup -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
global_connect
report_misses "After the repairs, new wires estimated"

# Clear every signal and clock wire for a fresh route
# An incremental detailed route of the edited top stopped on wires that it could not read
# (DRT-1010) and on pins without access (DRT-1231), and once it ran, it kept 9,802 shorts
# against the untouched wires; the global and detailed routes run again in full instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "Cleared the wires of $cleared nets"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
