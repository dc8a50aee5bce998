# Strip timing view and abstract

# Read the strip with one corner's libraries
# A session holds one corner only: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
read_db $::env(STRIP_ODB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# Read the strip's constraints of the view's mode without port drivers
# write_timing_model counts a port's driving cell into every arc, the clock's too, so the
# view is written from the constraints with set_driving_cell left out. A view written in shift
# holds no case on scan_en, so besides the functional arcs it carries the scan enable's arcs,
# which the top times in shift while its own constraints hold scan_en at 0 in the other modes.
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(VIEW_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
}
set sdc_in [open $::env(STRIP_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file [file join $out_dir scd_strip_view_$corner.sdc]
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out

# Take wires from the corner's own extraction, or estimate them from placement
# With a built tree the clock is propagated, so the view carries the strip's insertion delay.
# The extraction must be this corner's, since the nominal wire capacitance is about 12% below
# the slow corner's and above the fast corner's.
if {[info exists ::env(STRIP_SPEF)] && $::env(STRIP_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_spef $::env(STRIP_SPEF)
    set_propagated_clock [all_clocks]
    puts "Read $::env(STRIP_SPEF)"
} else {
    read_sdc $sdc_file
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/scd_strip.lef
    puts "Wrote $out_dir/scd_strip.lef"
}

# Write the view, with the clock's source latency left to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name scd_strip_$corner $out_dir/scd_strip_$corner.lib
puts "Wrote $out_dir/scd_strip_$corner.lib"
