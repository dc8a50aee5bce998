# Strip closing round on each corner's own extraction

# The ECO before it (flow/scd_strip/eco.tcl) judged its repairs on one extraction, the flow's
# nominal wires, at both corners. On its result the sign-off of runs/strip-eco-03, which reads
# each corner's own wires (capacitance 1.12 times at the slow corner and 0.88 times at the
# fast, as flow/scd_strip/extract_corners.tcl writes them for the views), found three misses
# that the nominal wires hid: setup -0.345 ns inside the corrector, slews up to 0.79 ns on three
# macro pins against the macro's own 0.595 ns, and six gated port registers 0.513 ns after the
# mean clock arrival against 0.5. This round reads the wires of each corner as the views and
# the sign-off do, repairs on them, routes the changes and extracts again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/scd_strip.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract a copy of the database in a session of its own and read each corner's wires
# extract_parasitics drops the router's patches from the database that it runs in, so it runs
# on a copy. The typical corner's wires are written too, but this session times slow and fast.
# The nets that the repairs then make or change are estimated from their placement; without a
# source set, the resizer took them as wire-load nets with no wire at all, and its slew repair
# passed over the macro pins' misses and left one new buffer 1.68 ns slow once routed (a first
# try of this round).
proc extract_corners {tag} {
    set dir $::env(RESULTS_DIR)/close_$tag
    file mkdir $dir
    set copy $dir/5_route.odb
    write_db $copy
    exec env EXTRACT_ODB=$copy EXTRACT_DIR=$dir $::env(OPENROAD_EXE) -no_init -exit -threads 1 \
        $::env(PROJECT_ROOT)/flow/scd_strip/extract_corners.tcl \
        >$::env(LOG_DIR)/5_5_close_extract_$tag.log 2>@1
    read_spef -corner slow $dir/scd_strip_slow.spef
    read_spef -corner fast $dir/scd_strip_fast.spef
    est::set_parasitics_src placement
    file delete -force $dir
}

# Note every instance's place and master and every net's pin count before the edits
proc note_layout {} {
    set ::close_places [dict create]
    set ::close_masters [dict create]
    foreach inst [$::block getInsts] {
        dict set ::close_places [$inst getName] [$inst getLocation]
        dict set ::close_masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::close_pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set ::close_pins [$net getName] [llength [$net getITerms]]
        }
    }
}

# Legalize the new and resized cells with every other cell locked, so that its wires stay
proc legalize_changes {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::close_places $name]
            && [dict get $::close_places $name] eq [$inst getLocation]
            && [dict get $::close_masters $name] eq [[$inst getMaster] getName]} {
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

# Clear the wires of every net whose pins changed or moved
proc clear_changed_wires {} {
    set cleared 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $::close_pins $name]
            || [dict get $::close_pins $name] != [llength [$net getITerms]]}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $::close_places [$inst getName]]
                || [dict get $::close_places [$inst getName]] ne [$inst getLocation]
                || [dict get $::close_masters [$inst getName]] ne [[$inst getMaster] getName]} {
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

# Route the changed nets and repair antennas until the router's check finds none
# A round's antenna repairs end when one gains nothing.
proc route_changes {round} {
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_close_drc.rpt -verbose 1
    set antennas [check_antennas]
    for {set repair 1} {$antennas > 0 && $repair <= 3} {incr repair} {
        puts "Close round $round: antenna repair $repair on $antennas nets"
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/5_close_drc.rpt -verbose 1
        set before $antennas
        set antennas [check_antennas]
        if {$antennas >= $before} {
            break
        }
    }
}

# The port registers: those that the inputs feed or that feed the outputs, with scan held
# off as in the functional mode (the sign-off's clock check)
set_case_analysis 0 [get_ports scan_en]
set port_cells [dict create]
set inputs [get_ports -filter "direction == input && name != clk"]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
unset_case_analysis [get_ports scan_en]
set port_clock_pins {}
foreach name [dict keys $port_cells] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
        lappend port_clock_pins $pin
    }
}
puts "Port registers: [llength $port_clock_pins]"

# Report the misses that this round works on
# The port registers' clock arrivals count against the mean arrival of all registers, taken
# over the late derate as the sign-off takes them. The slow corner's arrivals are the latest,
# and the sign-off's miss was there.
set late_derate 1.05
proc report_state {label} {
    set mean [mean_clock_arrival clk slow]
    set worst_port 0.0
    set worst_name ""
    foreach pin $::port_clock_pins {
        set arrival [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
        if {abs($arrival - $mean) > abs($worst_port)} {
            set worst_port [expr {$arrival - $mean}]
            set worst_name [get_full_name $pin]
        }
    }
    puts [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses; port registers within %.3f ns of the mean %.3f ns (worst %s)" \
        $label [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] $worst_port $mean $worst_name]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
}

extract_corners before
report_state "Before the round"
remove_fillers
note_layout
global_route -start_incremental

# Take late gated port registers' clock gates up their branch
# A gated register's clock comes through its entry's clock gate and a small tree under the
# gate, so the gate's own input sets how late the register is. Where a gated port register
# lies more than 0.40 ns after the mean, its gate takes its clock from the net above the leaf
# buffer that feeds it, one buffer stage (about 0.15 ns at the slow corner) earlier, when that
# net stays within the kit's fanout limit of 8. The gate's registers all move with it.
set port_lag 0.40
set mean [mean_clock_arrival clk slow]
set moved_gates [dict create]
foreach pin $port_clock_pins {
    set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
    if {$arrival < $mean + $port_lag} {
        continue
    }
    # Walk up the register's clock through buffers to its gate
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    set gate ""
    for {set depth 0} {$depth < 8 && $gate eq ""} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_slgcp*" $master]} {
            set gate $inst
        } elseif {[string match "sg13g2_buf*" $master]} {
            set iterm [$inst findITerm A]
        } else {
            break
        }
    }
    if {$gate eq "" || [dict exists $moved_gates [$gate getName]]} {
        continue
    }
    set gate_clock [$gate findITerm CLK]
    set leaf_driver [[$gate_clock getNet] getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match "sg13g2_buf*" [[[$leaf_driver getInst] getMaster] getName]]} {
        puts "Gate [$gate getName]: its clock comes from no buffer, left alone"
        continue
    }
    set upper [[[$leaf_driver getInst] findITerm A] getNet]
    if {[llength [$upper getITerms]] >= 8} {
        puts "Gate [$gate getName]: the net above its leaf, [$upper getName], has [llength [$upper getITerms]] pins, left alone"
        continue
    }
    $gate_clock disconnect
    $gate_clock connect $upper
    dict set moved_gates [$gate getName] 1
    puts [format "Gate %s (port register %s at %.3f ns): clock taken from %s" \
        [$gate getName] [get_full_name $pin] $arrival [$upper getName]]
}
puts "Clock gates moved up their branch: [dict size $moved_gates]"

# Repair the slew misses that each corner's wires show
# The resizer's slew repair works on nets that it estimates itself, and passed over the
# macro pins' misses, which only the extracted wires show (a first try of this round). Each
# miss's driver is sized to the kit's 8x strength where it is a smaller buffer or inverter;
# other drivers get a buffer beside the pins that miss. A bank's data pin driven by a 2x
# buffer 250 um away switched in 0.79 ns, and in 0.28 ns from an 8x one on the same wire.
proc slew_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "slew misses: [llength $pins] pins read from the report, [sta::max_slew_violation_count] counted"
    }
    return $pins
}
set slew_buffer_count 0
proc repair_slew_misses {} {
    set drivers [dict create]
    foreach name [slew_misses] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "Slew miss $name: no single driver cell, left alone"
            continue
        }
        set key [get_full_name $driver]
        if {![dict exists $drivers $key]} {
            dict set drivers $key [list $driver $net {}]
        }
        if {[get_property $pin direction] eq "input"} {
            set entry [dict get $drivers $key]
            dict set drivers $key [list $driver $net [concat [lindex $entry 2] [list $pin]]]
        }
    }
    dict for {key entry} $drivers {
        lassign $entry driver net loads
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind strength] && $strength < 8} {
            replace_cell $cell sg13g2_${kind}_8
            puts "Slew miss on [get_full_name $net]: $master [get_full_name $cell] sized to sg13g2_${kind}_8"
        } elseif {[llength $loads] > 0} {
            set name "close_slew_buffer_[incr ::slew_buffer_count]"
            insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_8 \
                -buffer_name $name -net_name "${name}_net"
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $loads {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set inst [$::block findInst $name]
            $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
            $inst setPlacementStatus PLACED
            puts "Slew miss on [get_full_name $net]: $name beside [llength $loads] pins"
        } else {
            puts "Slew miss at [get_full_name $driver] ($master) with no load pin over the limit, left alone"
        }
    }
}

# Repair slew, setup and hold on each corner's wires
# The setup margin of 0.05 ns covers the wires of the cells that the repair changes, which are
# estimated until routed and extracted again.
proc repair_round {} {
    repair_slew_misses
    if {[sta::worst_slack -max] < 0.05} {
        repair_timing -setup -setup_margin 0.05 -verbose
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
repair_round
legalize_changes
clear_changed_wires
route_changes 1
extract_corners 1
report_state "Close round 1"

# A second round where misses remain
set clean [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [check_antennas] == 0}]
if {!$clean} {
    note_layout
    global_route -start_incremental
    repair_round
    legalize_changes
    clear_changed_wires
    route_changes 2
    extract_corners 2
    report_state "Close round 2"
}

# Fill the rows again and write the result
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/close_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
