# Block timing view and abstract

# Read the routed top with one corner's libraries
# A session holds one corner only, as for the strip's views: with several loaded, every view
# gets the slow corner's clock-to-output. The strips and sun tables are read through their own
# Liberty views of the same corner.
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
read_db $::env(TOP_ODB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# Read the functional constraints without port drivers
# write_timing_model counts a port's driving cell into every arc, the clock's too, so the
# view is written from the constraints with set_driving_cell left out.
set ::env(SIGNOFF_MODE) func
set sdc_in [open $::env(TOP_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file [file join $out_dir scd_view_$corner.sdc]
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out

# Take the wires from the final extraction
# The tree is built, so the clock is propagated and the view carries the block's insertion delay.
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]
puts "Read $::env(TOP_SPEF)"

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/scd.lef
    puts "Wrote $out_dir/scd.lef"
}

# Write the view, with the clocks' source latency left to the chip
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name scd_$corner $out_dir/scd_$corner.lib
puts "Wrote $out_dir/scd_$corner.lib"
