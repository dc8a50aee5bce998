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
report_check_types -max_slew -max_fanout -violators

# Take out the fill, which the edits need room from
remove_fillers

# Note every instance's place and every net's pins before the edits
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set pins [$net getName] [llength [$net getITerms]]
    }
}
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

# Repair slew, capacitance and hold on the extracted wires
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new cells
detailed_placement
check_placement -verbose

# Clear the wires of every net whose pins changed or moved
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] != [llength [$net getITerms]]}]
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

# Route the changed nets and repair antennas
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
check_antennas

# Fill the rows again and report
filler_placement $::env(FILL_CELLS)
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
