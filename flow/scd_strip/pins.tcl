# Strip pin sides

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# Collect port names by pattern
proc ports_like {names args} {
    set found {}
    foreach pattern $args {
        lappend found {*}[lsearch -all -inline -glob $names $pattern]
    }
    return $found
}

# Put the clock at mid-height on the west edge
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names clk -region left:[expr {$middle - 10}]-[expr {$middle + 10}]

# Inputs from the top on the west edge
set west_ports [ports_like $port_names rst_n strip_id* px_* sun_* dem_* cfg_* bist_* scan_* test_mode]
set_io_pin_constraint -pin_names $west_ports -region left:*

# Class lane on the east edge
set_io_pin_constraint -pin_names [ports_like $port_names cl_*] -region right:*

# Hand-off pins beyond the bank row
# Each south pin mirrors the north pin that the neighbour joins it to, so hand-off nets run
# straight across the channel between strips.
lassign [plan::bank_row $block] row_west row_east
set handoff_west [expr {$row_east + $plan::halo + 20}]
set handoff_east [expr {$die_width - 20}]
set_io_pin_constraint -pin_names [ports_like $port_names hn_*] -region top:$handoff_west-$handoff_east
set mirrored {}
foreach north [ports_like $port_names hn_*] {
    if {[regexp {^hn_(max|valid)_(in|out)(.*)$} $north -> field direction bit]} {
        set other [expr {$direction eq "in" ? "out" : "in"}]
        lappend mirrored $north hs_${field}_${other}${bit}
    }
}
set_io_pin_constraint -mirrored_pins $mirrored
