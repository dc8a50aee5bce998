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

# Note every instance's master before the edits, which alone move when legalized
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Return a net's pins by name
proc pin_names {db_net} {
    return [lsort [lmap iterm [$db_net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

# Return each net's pins, which tell later what the edits made or reconnected
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [pin_names $net]
    }
    return $pins
}

# Estimate the wires of the nets that are new or reconnected since a list of net_pins
# The extraction holds the nets as they were routed, and read_spef drops every other net's
# parasitics, estimates included. Such nets are estimated one at a time.
proc estimate_changed_nets {before when} {
    set count 0
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$db_net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [pin_names $db_net]} {
            est::estimate_parasitic_net $net
            incr count
        }
    }
    # The estimate leaves the delays that were computed before it in place
    sta::delays_invalid
    puts "$when: estimated the wires of $count new or reconnected nets"
}
set routed_pins [net_pins]

# Hang the aclk root copy's registers on aclk's tree, then balance the branches again on the
# extracted wires
# The tree's balance rests on placement estimates. Routed, the east column's spine runs on the
# trunk's wide wires: on the first ECO'd top the registers' mean arrivals were 4.28 ns in the
# west column, 3.82 in the north band, 3.18 in the east column and 4.30 in the strips, and the
# tag path from the band to the east column missed setup by 1.23 ns. The same balance on the
# extracted wires of runs/top-eco-02 met port skew and hold.
source $::env(PROJECT_ROOT)/flow/scd/clock_balance.tcl
set adopted {}
foreach head [adopt_clones aclk_root_buffer] {
    lappend adopted $head aclk
}

# Repeat the far loads of clock nets whose register clock pins switch slowly
# The tree builder left a few registers and leaf buffers on branch nets 800 to 950 um from
# their drivers, and sign-off of runs/top-eco-03 found three such clock pins at up to 179.6 ps
# at the typical corner, against 150. Each group of far loads gets a chain of buffers from the
# driver, one every span um, the last beside the group.
proc repeat_far_clock_loads {slew_limit span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock] && [get_property $pin slew_max] > $slew_limit} {
            set net [get_nets -of_objects $pin]
            dict set nets [get_full_name $net] $net
        }
    }
    dict for {name net} $nets {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
        set driver_x [expr {$driver_x / double($dbu)}]
        set driver_y [expr {$driver_y / double($dbu)}]

        # Group the loads beyond half a span from the driver by place
        set groups {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            if {abs($x - $driver_x) + abs($y - $driver_y) < $span / 2} {
                continue
            }
            set found -1
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] first_x first_y
                if {abs($x - $first_x) + abs($y - $first_y) < $span / 2} {
                    set found $index
                }
            }
            if {$found < 0} {
                lappend groups [list [list $x $y] [list [list $x $y [get_full_name $pin]]]]
            } else {
                lset groups $found 1 end+1 [list $x $y [get_full_name $pin]]
            }
        }

        # Chain buffers toward each group
        foreach group $groups {
            set entries [lindex $group 1]
            set group_x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
            set group_y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
            set load_pins [lmap entry $entries {lindex $entry 2}]
            set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
            set stages [expr {max(1, int(ceil($distance / $span)))}]
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set fraction [expr {double($stage) / $stages}]
                set feed [get_full_name [get_nets -of_objects [get_pins [lindex $load_pins 0]]]]
                set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -net $feed -load_pins $load_pins \
                    -location [list [expr {$driver_x + $fraction * ($group_x - $driver_x)}] \
                        [expr {$driver_y + $fraction * ($group_y - $driver_y)}]] \
                    -buffer_name clock_repeat -net_name clock_repeat_net]]
                [[[[ord::get_db_block] findInst $buffer] findITerm X] getNet] setSigType CLOCK
            }
            puts [format "Clock net %s: %d loads %.0f um from the driver, %d repeaters" $name [llength $entries] $distance $stages]
        }
    }
}
repeat_far_clock_loads 0.15 500.0

# Balance the branches with the new nets' wires estimated
estimate_changed_nets $routed_pins "After the clock edits"
balance_branches [strip_insertion] 0 $adopted
report_misses "After the balance"

# Take out the fill, which the edits need room from
remove_fillers

# Estimate the wires that the edits make, keeping the extraction of the others
# Repair estimates the nets that it changes once the estimate is the parasitics' source; the
# nets that no edit touches keep their extracted wires.
# The copy of aclk's root that the balance removed is still in the extraction: its lines are
# not read.
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
read_corners 5_4_eco_before
unsuppress_message STA 1648
unsuppress_message STA 1650

# Estimate again the nets that the balance made or reconnected
# Without them the hold repair timed the aclk copy's new branch, 2,449 um of repeaters, with no
# wire, and sign-off of runs/top-eco-03 found the scan input of one of its registers 0.064 ns
# short of hold at the fast corner.
estimate_changed_nets $routed_pins "After the balance"

# Lead the long nets round the strips through the rows
source $::env(PROJECT_ROOT)/flow/scd/plan.tcl
source $::env(PROJECT_ROOT)/flow/scd/lead_crossings.tcl
lead_crossings 800

# Buffer the sun tables' outputs and inputs beside their pins
# The tables' outputs may drive 64 fF; the ECO'd top of runs/top-eco-01 had 87.7 fF on 32 of
# them, with the sequencer's registers up to a few hundred um from the tables' south edge.
# The tables' inputs allow 0.595 ns of slew. On runs/top-eco-07 three write-data pins, each on
# a net that a 2x buffer beside one table drives on to the other table 384 um east, switched in
# up to 0.659 ns once routed again, although the repair before the route had them under the
# limit with a margin of 20% on estimated wires. A pin whose net reaches farther than min_um
# gets a buffer of its own beside it, so that the wire between the pin and its driver stays
# short whatever the route.
proc buffer_table_pins {direction min_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set tied 0
    foreach table {u_sun_seq/u_table0/u_macro u_sun_seq/u_table1/u_macro} {
        set inst [$block findInst $table]
        if {$inst eq "NULL"} {
            error "no sun table $table"
        }
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            if {$direction eq "output" && (![$iterm isOutputSignal] || ![string match A_DOUT* $pin_name])} {
                continue
            }
            if {$direction eq "input" && (![$iterm isInputSignal] || $pin_name eq "A_CLK")} {
                continue
            }
            set pin [$iterm getBBox]
            set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set py [$pin yMin]
            set others {}
            set far 0
            set from_tie 0
            foreach other [$net getITerms] {
                if {$other eq $iterm || [[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    continue
                }
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set from_tie 1
                }
                set box [$other getBBox]
                set far [expr {max($far, abs([$box xMin] - $px) + abs([$box yMin] - $py))}]
                if {$direction eq "output" && ![$other isOutputSignal]} {
                    lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                set far [expr {$min_um * $dbu}]
            }
            if {$from_tie} {
                incr tied
                continue
            }
            if {$far < $min_um * $dbu || ($direction eq "output" && [llength $others] == 0)} {
                continue
            }
            if {$direction eq "output"} {
                set name "table_out_[incr count]"
                set loads $others
            } else {
                set name "table_in_[incr count]"
                set loads [list "$table/$pin_name"]
            }
            insert_buffer -buffer_cell sg13g2_buf_4 \
                -net [get_full_name [get_nets -of_objects [get_pins "$table/$pin_name"]]] \
                -load_pins $loads -location [list [expr {$px / double($dbu)}] [expr {($py / double($dbu)) - 20.0}]] \
                -buffer_name $name -net_name ${name}_net
        }
    }
    puts "Buffered $count sun-table ${direction}s beside their pins; $tied tied pins left alone"
}
buffer_table_pins output 60
buffer_table_pins input 60

# Repair slew and capacitance
# test_mode is held at 0 by case analysis outside test, so the flow never buffered its
# 2,300 um net to the three reset synchronizers and the clock gates; sign-off times its slew
# in every mode. The repair runs with the case analysis lifted, and with a margin of 20% on
# slew and capacitance for the fresh route's longer wires.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]

# Take out hold buffers that setup needs and hold does not
# The tree stage's hold repair timed the new tree on placement estimates. On runs/top-eco-07
# three of its delay cells after u_axi_regs/command_data[1] (2.1 ns at the slow corner) lay on
# the path to two DEM loader clock-gate enables, which missed setup by 0.110 ns at sign-off,
# while every path through them kept 1.03 ns of hold slack at the fast corner. A hold buffer on
# a path with less than limit ns of setup slack goes when, at each corner, the hold slack
# through its output less its delay there still leaves margin ns. With the two corners loaded,
# a timing arc's largest delay is the slow corner's and its smallest the fast corner's. Each
# removal is timed before the next is judged.
proc hold_slack_through {pin corner} {
    set path_ends [find_timing_paths -path_delay min -through $pin -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}
proc remove_spare_hold_buffers {limit margin} {
    set removed {}
    set judged [dict create]
    while {1} {
        set candidate ""
        # The paths' cells are read first: a later search for paths frees these path ends
        set paths {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $limit] {
            set cells {}
            foreach pin [[$path_end path] pins] {
                lappend cells [get_cells -of_objects $pin]
            }
            lappend paths [list [sta::time_sta_ui [$path_end slack]] $cells]
        }
        foreach path $paths {
            lassign $path setup_slack cells
            foreach cell $cells {
                set name [get_full_name $cell]
                if {![regexp {(^|/)hold[0-9]+$} $name] || [dict exists $judged $name]} {
                    continue
                }
                # A buffer that drives a port stays
                set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                if {[llength [get_ports -quiet -of_objects $output_net]] > 0} {
                    dict set judged $name 1
                    continue
                }
                dict set judged $name 1
                set input [get_pins -of_objects $cell -filter "direction == input"]
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set delay(slow) 0.0
                set delay(fast) 0.0
                foreach edge [get_timing_edges -from $input -to $output] {
                    foreach {corner property} {slow delay_max_rise slow delay_max_fall fast delay_min_rise fast delay_min_fall} {
                        set delay($corner) [expr {max($delay($corner), [get_property $edge $property])}]
                    }
                }
                set spare 1
                set figures {}
                foreach corner {slow fast} {
                    set slack [hold_slack_through $output $corner]
                    if {![string is double -strict $slack] || $slack - $delay($corner) < $margin} {
                        set spare 0
                    }
                    lappend figures [format "%s hold slack %s ns, delay %.3f ns" $corner $slack $delay($corner)]
                }
                if {!$spare} {
                    puts [format "Hold buffer %s on a path with %.3f ns of setup slack: %s; kept" $name $setup_slack [join $figures "; "]]
                } else {
                    set candidate $cell
                    puts [format "Hold buffer %s (%s) on a path with %.3f ns of setup slack: %s; removed" \
                        $name [get_property $cell ref_name] $setup_slack [join $figures "; "]]
                    break
                }
            }
            if {$candidate ne ""} {
                break
            }
        }
        if {$candidate eq ""} {
            break
        }
        # The buffer's loads go back to its input net, whose wire is then estimated, since the
        # extraction no longer describes that net
        set input_net [get_nets -of_objects [get_pins -of_objects $candidate -filter "direction == input"]]
        set output_net [get_nets -of_objects [get_pins -of_objects $candidate -filter "direction == output"]]
        foreach load [get_pins -of_objects $output_net -filter "direction == input"] {
            disconnect_pin $output_net $load
            connect_pin $input_net $load
        }
        lappend removed [get_full_name $candidate]
        delete_instance $candidate
        delete_net $output_net
        est::estimate_parasitic_net $input_net
        sta::delays_invalid
    }
    puts "Removed [llength $removed] hold buffers from paths within $limit ns of setup"
}
remove_spare_hold_buffers 0.3 0.1
report_misses "After the spare hold buffers"

# Repair setup without cloning, then hold
# The first routed top had an aclk root buffer cloned by setup repair, which left two aclk
# registers ahead of the balanced tree. The hold margin is 0.1 ns, twice the flow's: the fresh
# route after a repair at 0.05 ns missed input hold by up to 0.042 ns (runs/top-eco-01).
# Setup is repaired to 0.1 ns and hold repair keeps 0.2 ns of setup slack: on runs/top-eco-07
# the fresh route took 0.09 ns from the loader path and 0.05 ns from the table reads that the
# estimated wires had met.
# A release whose top reads strip views written in shift holds scan_en at 0 for the setup repair
# (ECO_SCAN_EN_CASE = 1), as the sign-off's functional mode does
# The flow's constraints leave scan_en free at the functional clock's period, so that shift
# paths get hold repair. Views in shift carry the scan enable's arcs into the strips, and on the
# 2.0 top the setup repair chased them from its first pass to its last (u_strip2/scan_en and
# u_strip3/scan_en, -3.18 ns, runs/top-l2-03); the sign-off times them only in shift, at the
# tester's period. Hold repair below keeps scan_en free.
set scan_en_case [expr {[info exists ::env(ECO_SCAN_EN_CASE)] && $::env(ECO_SCAN_EN_CASE) eq "1"}]
if {$scan_en_case} {
    set_case_analysis 0 [get_ports scan_en]
    report_misses "Before the setup repair, scan_en held at 0"
}
repair_timing -setup -skip_gate_cloning -setup_margin 0.1 -verbose
if {$scan_en_case} {
    report_misses "After the setup repair, scan_en held at 0"
    unset_case_analysis [get_ports scan_en]
}

# Lead and repair again the nets that setup repair took round the strips
# Setup repair removes buffers where it gains by it: in a trial it took corner buffers out and
# left a hop of 2,600 um from the north band to the east column. Keeping the corner buffers
# from it stopped the slew repair, which cannot put a buffer ahead of a cell kept untouched.
lead_crossings 800
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]

# Give the long nets' weak drivers the strength of the other long nets' drivers
# The repair above judges nets that it left alone on the extraction of the route before the
# ECO, and the ECO routes every net again. On runs/top-eco-08's first sign-off a 2x buffer
# that drove 1,100 um of the north band to the MBIST controller reached 0.88 ns against 0.8
# once routed again with a repair diode on it, where the estimate had it under the 20%
# margin. Of that run's signal nets of 600 um or more, 61 had a 2x driver (that buffer among
# them) and 576 a 4x one, none of which missed. A 1x or 2x buffer or inverter that drives a
# net whose pins span min_um or more takes the 4x cell.
proc size_long_net_drivers {min_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < $min_um * $dbu} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_(1|2)$} [[$driver getMaster] getName] -> kind]} {
            set inst [sta::find_instance [$driver getName]]
            if {$inst eq "NULL" || ![replace_cell $inst sg13g2_${kind}_4]} {
                error "could not size [$driver getName] to sg13g2_${kind}_4"
            }
            incr sized
        }
    }
    puts "Sized $sized weak drivers of nets spanning $min_um um or more to 4x"
}
size_long_net_drivers 600

repair_timing -hold -hold_margin 0.1 -setup_margin 0.2 -verbose

# Legalize the new and resized cells alone
# Cells that the edits left as they were stay where they are, so the tree keeps its balance.
set locked {}
set new_places [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {![dict exists $masters $name]} {
        dict set new_places $name [$inst getLocation]
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved {}
dict for {name place} $new_places {
    lassign $place x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    lappend moved [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] $name]
}
set moved [lsort -real -decreasing -index 0 $moved]
puts "Legalized [llength $moved] new cells with [llength $locked] cells locked; the farthest moves (um):"
foreach entry [lrange $moved 0 9] {
    puts [format "  %8.1f %s" {*}$entry]
}
check_placement -verbose
global_connect
report_misses "After the repairs, new wires estimated"
if {$scan_en_case} {
    set_case_analysis 0 [get_ports scan_en]
    report_misses "After the repairs, new wires estimated, scan_en held at 0"
    unset_case_analysis [get_ports scan_en]
}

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
