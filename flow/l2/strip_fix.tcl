# Release 2.0 strip: last fixes on the closed route
#
# The closing round judges its repairs with the port budgets set before its extraction is read,
# so the budgets' reference register (the one nearest the mean clock arrival) is chosen on
# unextracted wires. Sign-off chooses it on its own extraction. On the 2.0 strip the round's
# reference arrived 0.09 ns before sign-off's: the round saw dem_ready 0.21 ns late and the input
# cfg_thresh[7] on time, and sign-off passed dem_ready (+0.022 ns) and failed cfg_thresh[7] into
# its register by 0.035 ns (runs/strip-l2-02). Here the constraints are read after each corner's
# own extraction, as sign-off reads them, and then:
# - an output port that misses the margin behind a chain of buffers with other loads gets the
#   chain's last buffer, the one that drives the port, fed from the chain's source, so the
#   port's path is the source and one buffer (dem_ready's register stands at its pin, but its
#   output also feeds a scan hop and a load in the bank row, and the flow's repair had put the
#   pin behind three strong buffers that carry those wires); buffers left without loads go;
# - the resizer repairs setup to the margin;
# - the changed cells are legalized with every other cell locked, and the changed nets are
#   routed alone with other nets' Metal2 held off the spare outputs.
# Sign-off then judges the result.
#
# Reads the closing round's result (5_5_close_out.odb) and writes 5_route.odb of the same
# folder; the closing round's constraint file stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_close_out.odb 5_route.sdc
set block [ord::get_db_block]
set margin 0.05

source $::env(PROJECT_ROOT)/flow/l2/spare_pins.tcl
hold_spare_outputs_in_routes

# Read each corner's own wires, extracted from a copy in a session of its own, as the closing
# round does; nets made or changed here are estimated from their placement until then
proc fix_extract {tag} {
    set dir $::env(RESULTS_DIR)/fix_$tag
    file mkdir $dir
    set copy $dir/5_route.odb
    write_db $copy
    exec env EXTRACT_ODB=$copy EXTRACT_DIR=$dir $::env(OPENROAD_EXE) -no_init -exit -threads 1 \
        $::env(PROJECT_ROOT)/flow/scd_strip/extract_corners.tcl \
        >$::env(LOG_DIR)/5_6_fix_extract_$tag.log 2>@1
    read_spef -corner slow $dir/scd_strip_slow.spef
    read_spef -corner fast $dir/scd_strip_fast.spef
    est::set_parasitics_src placement
    file delete -force $dir
}

proc fix_report {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $label \
        [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
}

# Return the instance that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# Feed the last buffer of each missing output port's chain from the chain's source
# Returns the names of the nets whose pins changed.
proc isolate_port_paths {margin} {
    set changed {}
    foreach port [get_ports -filter "direction == output"] {
        set path [find_timing_paths -to $port -path_delay max]
        if {$path eq "" || [get_property $path slack] >= $margin} {
            continue
        }
        set name [get_full_name $port]
        set net [[$::block findBTerm $name] getNet]
        set chain {}
        set driver [net_driver $net]
        while {$driver ne "NULL" && [is_buffer $driver]} {
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
            set driver [net_driver $net]
        }
        if {[llength $chain] < 2} {
            puts "Port $name: [llength $chain] buffers before it, left alone"
            continue
        }
        set side 0
        foreach inst [lrange $chain 1 end] {
            if {[llength [[[$inst findITerm X] getNet] getITerms]] > 2} {
                incr side
            }
        }
        if {$side == 0} {
            puts "Port $name: a chain of [llength $chain] buffers with no other loads, left alone"
            continue
        }
        set last [lindex $chain 0]
        set input [$last findITerm A]
        lappend changed [[$input getNet] getName] [$net getName]
        $input disconnect
        $input connect $net
        puts [format "Port %s (setup %.3f ns): %s fed from %s, past %d buffers" $name \
            [get_property $path slack] [$last getName] [$net getName] [expr {[llength $chain] - 1}]]
    }
    # Remove the buffers that drive nothing now
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$::block getInsts] {
            if {![is_buffer $inst]} {
                continue
            }
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
                lappend changed [[[$inst findITerm A] getNet] getName]
                puts "Removed [$inst getName], which drove nothing"
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
                set removed 1
            }
        }
    }
    return [lsort -unique $changed]
}

# Read each corner's wires, then the functional constraints, as sign-off does
set ::clock_tree_built 1
fix_extract before
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_ROOT)/constraints/scd_strip.sdc
set_propagated_clock [all_clocks]
fix_report "Before the fixes"

# Note every cell's place and master and every net's pins before the fixes
set ::places [dict create]
foreach inst [$block getInsts] {
    dict set ::places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set ::pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::pins [$net getName] [llength [$net getITerms]]
    }
}
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::places $name]
        && [dict get $::places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

remove_fillers
global_route -start_incremental
set changed [isolate_port_paths $margin]
repair_timing -setup -setup_margin $margin -verbose
fix_report "After the fixes, changed wires estimated"

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wires of the nets whose pins changed or moved
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set moved [expr {![dict exists $::pins $name] || [dict get $::pins $name] != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
        if {![unchanged [$iterm getInst]]} {
            set moved 1
        }
    }
    if {$moved} {
        lappend changed $name
    }
}
set changed [lsort -unique $changed]
if {[llength $changed] == 0} {
    error "strip_fix: nothing to fix"
}
set cleared 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "Cleared the wires of $cleared nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -verbose 1
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/fix_antennas.log
if {![design_is_routed]} {
    error "strip_fix: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
