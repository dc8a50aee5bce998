# Strip placement timing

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

# List the worst endpoints with their modules
# A register's module is its instance path up to the last hierarchy divider.
proc module_of {pin} {
    set name [get_full_name $pin]
    set parts [split $name /]
    if {[llength $parts] <= 2} {
        return "(strip)"
    }
    return [join [lrange $parts 0 end-2] /]
}
puts "\nWorst setup endpoints at the slow corner"
puts [format "%-8s %-28s %-28s %s" slack start_module end_module endpoint]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "%-8.3f %-28s %-28s %s" [get_property $path slack] [module_of $start] [module_of $end] [get_full_name $end]]
}

# Show the worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 3
