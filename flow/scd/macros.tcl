# Top macro placement

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# Stack the strips north to south at one x
set strips [plan::instances_of $block $plan::strip_master]
if {[llength $strips] != $plan::strip_count} {
    error "expected $plan::strip_count instances of $plan::strip_master, found [llength $strips]"
}
foreach strip $strips {
    if {![regexp {u_strip([0-9]+)$} $strip -> k]} {
        error "strip instance $strip has no index"
    }
    set origin [plan::strip_origin $block $k]
    place_macro -macro_name $strip -location $origin -orientation R0
    puts "Strip $strip at ([join $origin {, }]) R0"
}

# Put the sun tables at the west end of the north band, pins facing south
# The sequencer's registers sit in the rows between the tables' pin edge and strip 0.
set tables [plan::instances_of $block $plan::sram_master]
if {[llength $tables] != 2} {
    error "expected 2 instances of $plan::sram_master, found [llength $tables]"
}
set i 0
foreach table $tables {
    set origin [plan::sram_origin $block $i]
    place_macro -macro_name $table -location $origin -orientation R0
    puts "Sun table $table at ([join $origin {, }]) R0"
    incr i
}
