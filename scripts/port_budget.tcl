# Top's share of each strip port group

# Take the inputs of this session
# TOP_ODB is the routed top, STRIP_LIB the strip's slow view, WORK_DIR a folder for the
# extracted wires and RESULT_FILE the table. STRIP_MEAN is the strip's own mean clock arrival
# behind its clk pin (ns).
set period 8.333
set uncertainty 0.25
set strip_mean $::env(STRIP_MEAN)
set result_file $::env(RESULT_FILE)
set liberty_files [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $::env(STRIP_LIB)]
foreach file [concat $liberty_files [list $::env(TOP_ODB) $::env(TOP_SDC)]] {
    if {![file exists $file]} {
        puts "FAIL: port budget: no input $file"
        exit 1
    }
}
file delete $result_file

# Read the libraries and the routed top
foreach liberty $liberty_files {
    puts "== port budget: reading $liberty"
    read_liberty $liberty
}
puts "== port budget: reading $::env(TOP_ODB)"
read_db $::env(TOP_ODB)

# Extract the wires as the top's sign-off does
set ::env(RESULTS_DIR) $::env(WORK_DIR)
source [file dirname [info script]]/../flow/scd/extract.tcl
define_process_corner -ext_model_index 0 X
extract_corners port_budget
puts "== port budget: reading $::env(WORK_DIR)/port_budget_slow.spef"
read_spef $::env(WORK_DIR)/port_budget_slow.spef

# Read the functional constraints with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)

# Count the nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL: port budget: unread parasitic annotation report"
    exit 1
}
puts "== port budget: $unannotated drivers without parasitics"

# Name each strip port's group
# Inside shares as the strip's constraints give them. A hand-off is measured at its receiving
# pin, where the path from the neighbour's register ends.
proc port_group {name} {
    switch -regexp -- $name {
        {^(hn|hs)_.*_in} { return {handoff in 0.24} }
        {^(hn|hs)_.*_out} { return {} }
        {^px_} { return {pixel in 0.40} }
        {^cl_} { return {class out 0.30} }
        {^sun_} { return {sun in 0.40} }
        {^dem_ready} { return {dem_ready out 0.15} }
        {^dem_} { return {dem in 0.40} }
        {^cfg_} { return {cfg in 0.40} }
        {^bist_fail} { return {bist_fail out 0.30} }
        {^bist_} { return {bist in 0.40} }
        {^(rst_n|strip_id)} { return {reset in 0.40} }
        {^scan_out} { return {scan_out out 0.30} }
        {^scan_} { return {scan in 0.40} }
        {^(clk|VDD|VSS)$} { return {} }
    }
    return {unknown}
}

# Find the clock's rising arrival at a pin, late or early
proc clock_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    return [expr {[$path arrival] * 1e9}]
}

# Measure every strip port
# A path out of a strip starts at its output pin, which the strip's view drives from its clk
# pin (launch at the late clock arrival there). A path into a strip ends at its input pin,
# checked against the early clock arrival at its clk pin. The strip's mean clock arrival lies
# strip_mean behind its clk pin, and the inside and top delays count from it.
sta::worst_slack_cmd max
set measured {}
set unmeasured {}
foreach strip [lsort [get_cells -filter "ref_name == scd_strip"]] {
    set strip_name [get_full_name $strip]
    set launch($strip_name) [clock_arrival [get_pins $strip_name/clk] max]
    set capture($strip_name) [clock_arrival [get_pins $strip_name/clk] min]
    puts "== port budget: $strip_name clk pin at [format %.3f $launch($strip_name)] ns late,\
        [format %.3f $capture($strip_name)] ns early"
}
foreach strip [lsort [get_cells -filter "ref_name == scd_strip"]] {
    set strip_name [get_full_name $strip]
    puts "== port budget: measuring $strip_name"
    foreach pin [get_pins $strip_name/*] {
        set port [get_property $pin lib_pin_name]
        set group [port_group $port]
        if {$group eq {}} continue
        if {$group eq {unknown}} {
            puts "FAIL: port budget: no group for $strip_name/$port"
            exit 1
        }
        lassign $group name direction share
        if {$direction eq "in"} {
            set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
        } else {
            set path_end [lindex [find_timing_paths -through $pin -path_delay max] 0]
        }
        if {$path_end eq {} || [get_property $path_end endpoint_clock] eq {}} {
            puts "   $strip_name/$port: no timed path"
            lappend unmeasured $name $strip_name/$port
            continue
        }
        set slack [expr {[get_property $path_end slack]}]
        set total [expr {$period - $uncertainty - $slack}]
        set first {}
        set last {}
        foreach point [get_property $path_end points] {
            set point_pin [get_property $point pin]
            set cell [$point_pin instance]
            if {$cell ne "NULL" && [get_property $cell ref_name] eq "scd_strip"} {
                if {$first eq {}} { set first $point }
                set last $point
            }
        }

        # Split the path between the strips and the top
        if {$name eq "handoff"} {
            set sender [get_full_name [[get_property $first pin] instance]]
            set out_time [expr {[get_property $first arrival] - $launch($sender)}]
            set in_time [expr {[get_property $last arrival] - $capture($strip_name)}]
            set top [expr {$in_time - $out_time}]
            set inside [expr {$total - $top}]
        } elseif {$direction eq "in"} {
            set top [expr {[get_property $last arrival] - $capture($strip_name) - $strip_mean}]
            set inside [expr {$total - $top}]
        } else {
            set inside [expr {[get_property $first arrival] - $launch($strip_name) - $strip_mean}]
            set top [expr {$total - $inside}]
        }
        dict lappend measured $name [list $top $inside $total $strip_name/$port $direction $share]
    }
}

# Tabulate the worst top delay and the worst total of each group
set lines {}
lappend lines "Generated by scripts/port_budget.tcl"
lappend lines "Port budget at the slow corner: period $period ns, uncertainty $uncertainty ns, strip mean clock arrival $strip_mean ns behind its clk pin"
lappend lines "Top: $::env(TOP_ODB), wires extracted by flow/scd/extract.tcl (slow), $unannotated drivers without parasitics"
lappend lines "Strip view: $::env(STRIP_LIB)"
lappend lines [format "%-10s %-4s %6s %8s %8s %8s  %-34s %8s %8s  %-34s %s" \
    group dir share inside top top_max top_max_pin total_max inside_at total_max_pin fits]
set failed 0
foreach name [lsort [dict keys $measured]] {
    set rows [dict get $measured $name]
    set by_top [lindex [lsort -real -decreasing -index 0 $rows] 0]
    set by_total [lindex [lsort -real -decreasing -index 2 $rows] 0]
    lassign $by_top top - - top_pin direction share
    lassign $by_total - inside total total_pin
    set inside_share [expr {$share * $period}]
    if {$name eq "handoff"} {
        set top_share [expr {$period - 2 * $inside_share}]
    } else {
        set top_share [expr {$period - $inside_share}]
    }
    set fits [expr {$total <= $period - $uncertainty ? "yes" : "no"}]
    set over [expr {$top > $top_share ? "top over its share" : "top within its share"}]
    lappend lines [format "%-10s %-4s %5.0f%% %8.3f %8.3f %8.3f  %-34s %8.3f %8.3f  %-34s %s, %s" \
        $name $direction [expr {$share * 100}] $inside_share $top_share $top $top_pin \
        $total $inside $total_pin $fits $over]
}
foreach {name pin} $unmeasured {
    dict incr skipped $name
}
if {[info exists skipped]} {
    dict for {name count} $skipped {
        lappend lines "$name: $count pins with no timed path (tied or open)"
    }
}
foreach name {pixel class sun dem dem_ready cfg bist bist_fail handoff} {
    if {![dict exists $measured $name]} {
        lappend lines "FAIL: no path measured in group $name"
        set failed 1
    }
}
set file [open $result_file w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
if {$failed} {
    exit 1
}
puts "== port budget: wrote $result_file"
