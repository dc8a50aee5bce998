# Top pin sides

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# Pin layers and pitches
# West and east pins use Metal3, north pins Metal2. Pitches are several tracks wide so that
# the first registers behind the pins can spread.
namespace eval pins {
    variable side_layer Metal3
    variable side_pitch 3.36
    variable north_layer Metal2
    variable north_pitch 1.92
    variable taken {}

    # Collect port names by pattern, bus bits in index order
    proc ports_like {names args} {
        set found {}
        foreach pattern $args {
            lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
        }
        return $found
    }

    # Place pins in a row along one edge, from a start coordinate at a pitch
    proc place_row {names edge start pitch} {
        variable side_layer
        variable north_layer
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
        set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
        set position $start
        foreach name $names {
            switch $edge {
                west {place_pin -pin_name $name -layer $side_layer -location [list 0 $position] -pin_size {0.8 0.2} -force_to_die_boundary}
                east {place_pin -pin_name $name -layer $side_layer -location [list $die_width $position] -pin_size {0.8 0.2} -force_to_die_boundary}
                north {place_pin -pin_name $name -layer $north_layer -location [list $position $die_height] -pin_size {0.2 0.8} -force_to_die_boundary}
            }
            set position [expr {$position + $pitch}]
        }
        return [expr {$position - $pitch}]
    }

    # Find the mean height of a strip pin group above the strip's origin
    proc strip_pin_height {block pattern} {
        set master [[$block getDataBase] findMaster $plan::strip_master]
        set dbu [$block getDbUnitsPerMicron]
        set sum 0.0
        set count 0
        foreach mterm [$master getMTerms] {
            if {![string match $pattern [$mterm getName]]} {
                continue
            }
            set box [$mterm getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr count
        }
        if {$count == 0} {
            error "strip has no pins like $pattern"
        }
        return [expr {$sum / $count}]
    }

    # Move a row's start off the rows already placed on an edge, within a window
    proc free_start {edge start length low high} {
        variable taken
        variable side_pitch
        for {set round 0} {$round < 10} {incr round} {
            set moved 0
            foreach {other_edge other_first other_last other_what} $taken {
                if {$edge ne $other_edge || $start > $other_last || $other_first > $start + $length} {
                    continue
                }
                set above [expr {$other_last + $side_pitch}]
                set below [expr {$other_first - $side_pitch - $length}]
                if {$below >= $low && ($start - $below <= $above - $start || $above + $length > $high)} {
                    set start $below
                } else {
                    set start $above
                }
                set moved 1
            }
            if {!$moved} {
                break
            }
        }
        if {$start < $low || $start + $length > $high} {
            error "no room for a row of pins on the $edge edge between $low and $high"
        }
        return $start
    }

    # Record a row of pins and stop where two rows overlap
    proc claim {edge first last what} {
        variable taken
        foreach {other_edge other_first other_last other_what} $taken {
            if {$edge eq $other_edge && $first <= $other_last && $other_first <= $last} {
                error "$what ($first to $last) overlaps $other_what on the $edge edge"
            }
        }
        lappend taken $edge $first $last $what
        puts [format "Pins %-28s %-5s edge %9.2f to %9.2f um" $what $edge $first $last]
    }
}

# Put the clock at mid-height on the west edge, with the reset, markers and tag around it
# The markers and tag serve every lane, so they sit where the column's trunk starts.
set middle [expr {$die_height / 2}]
set shared_west [concat [pins::ports_like $port_names in_tag*] [list in_eol in_sol in_valid rst_n clk]]
set start [expr {$middle - $pins::side_pitch * ([llength $shared_west] - 1)}]
pins::claim west $start [pins::place_row $shared_west west $start $pins::side_pitch] "clock, reset, markers, tag"

# Put the output markers and tag at mid-height on the east edge
set shared_east [concat [list out_valid out_sol out_eol] [pins::ports_like $port_names out_tag*]]
set start [expr {$middle - $pins::side_pitch * ([llength $shared_east] - 1) / 2}]
pins::claim east $start [pins::place_row $shared_east east $start $pins::side_pitch] "output markers, tag"

# Put each pixel lane at its strip's latitude
# Lane k's input pins face strip k's pixel pins and its output pins strip k's class pins, so
# no pixel runs far north or south in the top. A lane that meets the shared pins moves just
# past them, still within its strip's latitude.
set lane_width 48
set class_width 28
set pixel_height [pins::strip_pin_height $block px_data*]
set class_height [pins::strip_pin_height $block cl_data*]
lassign [plan::master_size $block $plan::strip_master] strip_width strip_height
for {set k 0} {$k < $plan::strip_count} {incr k} {
    lassign [plan::strip_origin $block $k] strip_x strip_y
    set inputs {}
    for {set bit [expr {$k * $lane_width}]} {$bit < ($k + 1) * $lane_width} {incr bit} {
        lappend inputs "in_data\[$bit\]"
    }
    set length [expr {$pins::side_pitch * ([llength $inputs] - 1)}]
    set start [expr {$strip_y + $pixel_height - $length / 2}]
    set start [pins::free_start west $start $length $strip_y [expr {$strip_y + $strip_height}]]
    pins::claim west $start [pins::place_row $inputs west $start $pins::side_pitch] "in_data lane $k"
    set outputs {}
    for {set bit [expr {$k * $class_width}]} {$bit < ($k + 1) * $class_width} {incr bit} {
        lappend outputs "out_data\[$bit\]"
    }
    set length [expr {$pins::side_pitch * ([llength $outputs] - 1)}]
    set start [expr {$strip_y + $class_height - $length / 2}]
    set start [pins::free_start east $start $length $strip_y [expr {$strip_y + $strip_height}]]
    pins::claim east $start [pins::place_row $outputs east $start $pins::side_pitch] "out_data lane $k"
}

# Put the register file's pins on the north edge, west half, east of the sun tables
# The register file sits beside the tables in the north band, so its pins start past them.
set tables [plan::instances_of $block $plan::sram_master]
lassign [plan::master_size $block $plan::sram_master] table_width
lassign [plan::sram_origin $block [expr {[llength $tables] - 1}]] last_table_x
set axi [concat [list aclk aresetn] [pins::ports_like $port_names s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*]]
set start [expr {$plan::west + 2 * $plan::halo_x}]
set end [pins::place_row $axi north $start $pins::north_pitch]
if {$end > $die_width / 2} {
    error "register file pins run past the north edge's midpoint ($end um)"
}
pins::claim north $start $end "register file"

# Put the test access and scan pins on the north edge, east of the register file
set test [concat [list tck tms tdi tdo trst_n scan_en test_mode] [pins::ports_like $port_names scan_in* scan_out*]]
set start [expr {$die_width / 2 + 2 * $plan::halo_x}]
pins::claim north $start [pins::place_row $test north $start $pins::north_pitch] "test access and scan"

# Check that every signal port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin side: $unplaced"
}
puts "Placed [llength $port_names] ports"
