# Top timing after the clock tree

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the balance procedures and the strips' insertion delay
source [file join [file dirname [info script]] clock_balance.tcl]
set insertion [strip_insertion]

# Balance the branches and clock the sun tables ahead of their sequencer
balance_branches $insertion 1

# Legalize the delay cells
detailed_placement
estimate_parasitics -placement

# Budget ports from the built tree
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SCD_SDC)

# Repair slew
# Placement leaves about 160 long nets above the 0.8 ns slew limit (up to 5.3 ns on the tag and
# clock-gate enable wires), and a gate enable at 4.3 ns took 0.85 ns of setup on its own.
# test_mode is held at 0 by case analysis outside test, so repair would leave its net alone, yet
# sign-off times its slew in every mode: the repair runs with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# Repair setup by sizing and swaps only, then hold
# With buffering allowed, setup repair strung 25 single-drive buffers in a row on a clock-gate
# enable of the loader and then missed it by 0.42 ns. Cloning is left out too: it cloned the
# aclk root buffer and hung two aclk registers on the clone, ahead of the balanced tree, with a
# fanout of 32 (runs/top-route-01).
repair_timing_helper -setup -skip_buffering -skip_gate_cloning
repair_timing_helper -hold

# Legalize and connect the new cells
detailed_placement
global_connect
estimate_parasitics -placement

# Summarize both corners
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Corner %s after the tree: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
