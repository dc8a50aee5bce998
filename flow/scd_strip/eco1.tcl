# Strip ECO of release 1.1

# The closed 1.0 strip (runs/strip-close-01) gets the saturation class at its register inputs,
# an antenna diode beside each input pin and spare cells. Every 1.0 cell stays where it is and
# keeps its size: the edits and repairs here only add cells and connections.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/scd_strip.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the closing round's procedures and the ECO cell procedures
source $::env(PROJECT_ROOT)/flow/common/source_procs.tcl
source_procs $::env(PROJECT_ROOT)/flow/scd_strip/close.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_steps.tcl

# Time the 1.0 strip on each corner's own wires
extract_corners before
report_eco_state "1.0 strip"

# Take out the fill and note the 1.0 layout
# The sign-off's frozen placement ignores fill, which is placed again at the end.
remove_fillers
note_layout
set start_insts [$block getInsts]
set start_cells $close_places
set start_nets $close_pins
global_route -start_incremental

# Find a 1.0 instance by the pattern of its name
proc start_inst {pattern {master *}} {
    set found {}
    foreach inst $::start_insts {
        if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# Add a cell at a point in microns
proc add_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "could not add $name ($master)"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Join a new cell's pin to a net
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# Give a new cell's output a net of its own
proc output_net {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    join_pin $inst $pin $net
    return $net
}

# Return an instance's place in microns
proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Saturation test beside the pick stage
# Each band's 12 bits are the nets on the pick stage's band register inputs, which carry the
# registered strip input. Three 4-input NANDs and a NOR3 find a band at 4095, and an OR3 of
# the three bands sets the pick stage's saturated bit.
set band_nets {}
set sum_x 0.0
set sum_y 0.0
for {set bit 0} {$bit < 36} {incr bit} {
    set register [start_inst "u_illum/pick_bands_q\\\\\\\[$bit\\\\\\\]\$_DFF_P_"]
    set net [[$register findITerm D] getNet]
    if {[llength [$net getITerms]] >= 8} {
        puts "Band bit $bit: net [$net getName] has [llength [$net getITerms]] pins before the test's load"
    }
    lappend band_nets $net
    lassign [place_of $register] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set test_x [expr {$sum_x / 36}]
set test_y [expr {$sum_y / 36}]
set band_full {}
foreach band {0 1 2} name {green nir swir} {
    set group_nets {}
    foreach group {0 1 2} {
        set gate [add_cell "u_illum/eco1_sat_${name}_nand_$group" sg13g2_nand4_1 $test_x $test_y]
        foreach pin {A B C D} offset {0 1 2 3} {
            join_pin $gate $pin [lindex $band_nets [expr {12 * $band + 4 * $group + $offset}]]
        }
        lappend group_nets [output_net $gate Y "u_illum/eco1_sat_${name}_low_$group"]
    }
    set gate [add_cell "u_illum/eco1_sat_${name}_nor" sg13g2_nor3_1 $test_x $test_y]
    foreach pin {A B C} net $group_nets {
        join_pin $gate $pin $net
    }
    lappend band_full [output_net $gate Y "u_illum/eco1_sat_${name}_full"]
}
set gate [add_cell "u_illum/eco1_sat_any" sg13g2_or3_1 $test_x $test_y]
foreach pin {A B C} net $band_full {
    join_pin $gate $pin $net
}
set stage_input [output_net $gate X "u_illum/eco1_sat_next"]

# Stage flops beside the cold bit's flops
# Each saturated bit's flop takes the place, clock branch and chain of its stage's cold flop,
# with the register name that synthesis of the patched RTL gives it.
set stages {
    u_illum/pick_cold_q           u_illum/pick_sat_q
    u_illum/dot1_cold_q           u_illum/dot1_sat_q
    u_illum/dot2_cold_q           u_illum/dot2_sat_q
    u_illum/dot3_cold_q           u_illum/dot3_sat_q
    u_illum/den_cold_q            u_illum/den_sat_q
    {u_illum/recip_cold_q\[0\]}   {u_illum/recip_sat_q\[0\]}
    {u_illum/recip_cold_q\[1\]}   {u_illum/recip_sat_q\[1\]}
    {u_illum/recip_cold_q\[2\]}   {u_illum/recip_sat_q\[2\]}
    {u_illum/recip_cold_q\[3\]}   {u_illum/recip_sat_q\[3\]}
    {u_illum/recip_cold_q\[4\]}   {u_illum/recip_sat_q\[4\]}
    {u_illum/recip_cold_q\[5\]}   {u_illum/recip_sat_q\[5\]}
    u_illum/factor1_cold_q        u_illum/factor1_sat_q
    u_illum/factor2_cold_q        u_illum/factor2_sat_q
    u_illum/band1_cold_q          u_illum/band1_sat_q
    u_illum/band_cold             u_illum/band_sat
    u_classify/test1_cold_q       u_classify/test1_sat_q
    u_classify/test2_cold_q       u_classify/test2_sat_q
}
set stage_flops {}
foreach {cold_name sat_name} $stages {
    set cold [start_inst [string map {\\ \\\\ [ \\[ ] \\]} $cold_name]\$_DFF_P_]
    lassign [place_of $cold] x y
    set flop [add_cell "$sat_name\$_DFF_P_" [[$cold getMaster] getName] $x $y]
    set tie [add_cell "$sat_name\$_DFF_P__eco1_tie" sg13g2_tiehi $x $y]
    join_pin $flop RESET_B [output_net $tie L_HI "${sat_name}_eco1_reset"]
    join_pin $flop D $stage_input
    set stage_input [output_net $flop Q $sat_name]
    set leaf [clock_leaf_near $x $y [[$cold findITerm CLK] getNet]]
    if {$leaf eq ""} {
        set leaf [add_leaf_buffer [[$cold findITerm CLK] getNet] $x $y "${sat_name}_eco1_leaf"]
    }
    join_pin $flop CLK $leaf
    stitch_scan_flop $flop
    lappend stage_flops $flop $cold
}

# Force code 5 at the class register's inputs
# The class code 5 is 101: bits 24 and 26 are set and bit 25 cleared while the saturated bit
# is set. The 1.0 class logic stays, and one gate goes between it and each register's D pin.
foreach bit {24 25 26} master {sg13g2_or2_1 sg13g2_nor2b_1 sg13g2_or2_1} {
    set register [start_inst "u_classify/cl_data\\\\\\\[$bit\\\\\\\]\$_*DFF_*" sg13g2_sdfrbpq*]
    set d_pin [$register findITerm D]
    set class_net [$d_pin getNet]
    lassign [place_of $register] x y
    set gate [add_cell "u_classify/eco1_force_code_$bit" $master $x $y]
    $d_pin disconnect
    if {$master eq "sg13g2_nor2b_1"} {
        join_pin $gate A $stage_input
        join_pin $gate B_N $class_net
        join_pin $register D [output_net $gate Y "u_classify/eco1_code_$bit"]
    } else {
        join_pin $gate A $class_net
        join_pin $gate B $stage_input
        join_pin $register D [output_net $gate X "u_classify/eco1_code_$bit"]
    }
}

# Add the input pin diodes and the spare clusters
# The inputs from the neighbouring strips (hn_*, hs_*) get none: their nets are driven by the
# neighbour's output buffers, or tied at the block's edges, and not by the top's logic. Their
# port paths also hold the strip's least setup slack against the port budget: on a first run
# of this stage a diode 39 um from hs_max_in[60] added 12 fF to its pin and failed its setup
# by 0.021 ns.
add_input_diodes {hn_* hs_*}
source $::env(PROJECT_ROOT)/flow/scd_strip/spares.tcl

# Place the new cells with every 1.0 cell locked
global_connect
legalize_changes
check_start_places

# Repair slew, setup and hold by adding cells
# The saturated bit crosses from the pick stage beside the west pins to the dot product
# stage about two millimetres east, as the cold bit does, so its net needs repeaters. The
# cells of the layout before the edits are marked once the edits are made, since a mark also refuses changes
# to a cell's pins. The resizer's hold repair only adds buffers but stops on a marked driver
# (RSZ-3009), so it runs unmarked, and check_start_places holds every 1.0 cell to its place
# and size. It repairs only misses: a margin would also delay 1.0 input paths whose hold the
# 1.0 sign-off passed, and those inputs hold the strip's least setup slack against their budget.
proc repair_changes {} {
    set placed {}
    foreach name [dict keys $::close_places] {
        lappend placed [$::block findInst $name]
    }
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    repair_design -verbose
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -verbose
    }
    foreach inst $placed {
        $inst setDoNotTouch 0
    }
    repair_timing -hold -hold_margin 0.0 -verbose
    legalize_changes
    pad_new_hold 0.06
    check_start_places
    check_fanouts
}
repair_changes
report_eco_state "After the edits and repairs"

# Report the new flops' clocks against their cold flops
report_stage_clocks $stage_flops

# Route the changed nets and time them on each corner's own wires
clear_changed_wires
route_changes 1
extract_corners 1
report_eco_state "ECO round 1"

# Repair again on the extracted wires where a miss remains
proc has_misses {} {
    return [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
        || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [check_antennas] > 0}]
}
if {[has_misses]} {
    note_layout
    global_route -start_incremental
    repair_changes
    clear_changed_wires
    route_changes 2
    extract_corners 2
    report_eco_state "ECO round 2"
}

# Fill, check and write
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}
write_eco_report $::env(REPORTS_DIR)/eco1_cells.txt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The constraints stay those of 1.0, which the stage copied beside the database
# Writing them from this session stopped with "invalid command name" on the SDC's own path
# after the routing rounds (a first run of this stage), while the same write before routing
# passed; the ECO adds no constraint, so the copy stands.
