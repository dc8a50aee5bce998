# Flat timing across the strip and the top

# Take the inputs of this session
# VIEW is flat (both netlists) or top (the strips by their timing view, as the top is timed).
set view $::env(VIEW)
set corner $::env(CORNER)
set result_file $::env(RESULT_FILE)
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC)]
if {$view eq "flat"} {
    lappend inputs $::env(STRIP_NETLIST) $::env(STRIP_SPEF)
} else {
    lappend inputs $::env(STRIP_LIB)
}
foreach liberty $::env(LIBERTY_FILES) {
    lappend inputs $liberty
}
file delete $result_file
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL: flat timing $view $corner: no input $file"
        exit 1
    }
}
puts "== flat timing $view $corner: reading libraries"
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}

# Read and link the netlists
if {$view eq "flat"} {
    puts "== flat timing $view $corner: reading $::env(STRIP_NETLIST)"
    read_verilog $::env(STRIP_NETLIST)
} else {
    read_liberty $::env(STRIP_LIB)
}
puts "== flat timing $view $corner: reading $::env(TOP_NETLIST)"
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
set strips [get_cells -filter "ref_name == $::env(STRIP_DESIGN)"]
if {[llength $strips] == 0} {
    puts "FAIL: flat timing $view $corner: no instance of $::env(STRIP_DESIGN) in $::env(TOP_NETLIST)"
    exit 1
}

# Read the parasitics of each level
puts "== flat timing $view $corner: reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
    foreach strip $strips {
        puts "== flat timing $view $corner: reading $::env(STRIP_SPEF) for [get_full_name $strip]"
        read_spef -path [get_full_name $strip] $::env(STRIP_SPEF)
    }
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)

# Derate for on-chip variation at the slow corner
# The SDC sets the same 5% at every corner; it is set again here so that the slow corner never
# goes without it.
if {$corner eq "slow"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# Count the nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL: flat timing $view $corner: unread parasitic annotation report"
    exit 1
}

# Judge only drivers with a load, since an open end-strip hand-off output has no net to extract
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    if {$loads == 0} {
        incr unloaded
        continue
    }
    if {$unannotated < 30} {
        puts "   no parasitics on $name"
    }
    incr unannotated
}
puts "== flat timing $view $corner: $unannotated loaded drivers without full parasitics, $unloaded unloaded ones"

# Report the slack
puts "== flat timing $view $corner: timing [llength $strips] strips"
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set paths_file [file rootname $result_file].paths
report_checks -path_delay max -format full_clock_expanded -digits 3 > $paths_file
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $paths_file
puts "== flat timing $view $corner: worst paths in $paths_file"
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

# Return the worst slack and the failing endpoints of the paths between registers
# A port's budget counts from the mean clock arrival of the level's port registers. Read flat,
# that mean takes in the strips' registers, so the port paths get another reference than the
# top's sign-off gives them; sign-off judges those, and this check the paths inside the die.
proc internal_slack {delay} {
    set worst ""
    set failing 0
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        if {[get_ports -quiet $start] ne "" || [get_ports -quiet $finish] ne ""} {
            continue
        }
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
        }
    }
    if {$worst eq ""} {
        puts "FAIL: flat timing: no path between registers for $delay delay"
        exit 1
    }
    return [list $worst $failing]
}
lassign [internal_slack max] internal_setup_wns internal_setup_failing
lassign [internal_slack min] internal_hold_wns internal_hold_failing
report_checks -path_delay max -format full_clock_expanded -digits 3 -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] >> $paths_file
report_checks -path_delay min -format full_clock_expanded -digits 3 -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] >> $paths_file
puts [format "== flat timing %s %s: between registers, setup %.3f ns (%d failing), hold %.3f ns (%d failing)" \
    $view $corner $internal_setup_wns $internal_setup_failing $internal_hold_wns $internal_hold_failing]

# Write the figures in nanoseconds
set scale 1e9
set line [format "%s %s setup_wns %.3f setup_tns %.3f setup_failing %d hold_wns %.3f hold_tns %.3f hold_failing %d unannotated %d internal_setup_wns %.3f internal_setup_failing %d internal_hold_wns %.3f internal_hold_failing %d" \
    $view $corner [expr {$setup_wns * $scale}] [expr {$setup_tns * $scale}] $setup_violations \
    [expr {$hold_wns * $scale}] [expr {$hold_tns * $scale}] $hold_violations $unannotated \
    $internal_setup_wns $internal_setup_failing $internal_hold_wns $internal_hold_failing]
set stream [open $result_file w]
puts $stream $line
close $stream
puts "== flat timing: $line"
