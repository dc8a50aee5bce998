# Top placement timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Summarize both corners
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "Corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner $setup_wns $setup_tns $hold_wns]
}

# Name the module or macro that a pin belongs to
# A pin on a strip or sun table is named after that macro instance; a register's module is its
# instance path up to the last hierarchy divider.
proc module_of {pin} {
    if {[$pin is_top_level_port]} {
        return "(port)"
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[get_property $instance ref_name] in {scd_strip RM_IHPSG13_1P_512x64_c2_bm_bist}} {
        return "$name (macro)"
    }
    set parts [split $name /]
    if {[llength $parts] <= 1} {
        return "(top)"
    }
    return [join [lrange $parts 0 end-1] /]
}

# List the worst endpoints with their modules
puts "\nWorst setup endpoints at the slow corner"
puts [format "%-8s %-32s %-32s %s" slack start_module end_module endpoint]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "%-8.3f %-32s %-32s %s" [get_property $path slack] [module_of $start] [module_of $end] [get_full_name $end]]
}

# Count failing endpoints by module pair
set pairs {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set key "[module_of [get_property $path startpoint]] -> [module_of [get_property $path endpoint]]"
    dict incr pairs $key
}
puts "\nFailing setup endpoints at the slow corner by module pair"
dict for {key count} $pairs {
    puts [format "%6d  %s" $count $key]
}

# Show the worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 3
