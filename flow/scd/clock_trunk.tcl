# Top clock trunk and branches

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Add a placed instance at a point given in microns
proc add_clock_cell {master_name name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Add a buffer from an input net to a new output net
proc add_clock_driver {master_name name x y input_net output_name} {
    set block [ord::get_db_block]
    set inst [add_clock_cell $master_name $name $x $y]
    set output_net [odb::dbNet_create $block $output_name]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    return $output_net
}

# Find the clock port and sort the sinks on its net by region
# The top's registers lie in the west column, the north band and the east column around the
# strip stack, which no top wire crosses, so each region gets a tree of its own.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "clk port has no net"
}
lassign [plan::strip_origin $block 0] strip_x strip_y
lassign [plan::master_size $block $plan::strip_master] strip_width strip_height
set west_edge [expr {$strip_x * $dbu}]
set east_edge [expr {($strip_x + $strip_width) * $dbu}]
set north_edge [expr {($strip_y + $strip_height) * $dbu}]
foreach branch {strips tables west north east} {
    set sinks($branch) {}
}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {$master_name eq $plan::strip_master} {
        set branch strips
    } elseif {$master_name eq $plan::sram_master} {
        set branch tables
    } elseif {$x < $west_edge} {
        set branch west
    } elseif {$x > $east_edge} {
        set branch east
    } elseif {$y > $north_edge} {
        set branch north
    } else {
        error "clk sink [$inst getName] lies beside no region of the top's own logic"
    }
    lappend sinks($branch) $iterm
}
if {[llength $sinks(strips)] != $plan::strip_count || [llength $sinks(tables)] != 2} {
    error "clk reaches [llength $sinks(strips)] strip pins and [llength $sinks(tables)] sun-table pins, expected $plan::strip_count and 2"
}
puts "clk sinks: [llength $sinks(strips)] strip pins, [llength $sinks(tables)] sun-table pins; registers and gates [llength $sinks(west)] west, [llength $sinks(north)] north, [llength $sinks(east)] east"

# Return the centre of a list of pins in microns
proc pin_centre {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Place the root beside the clk pin in the west column
set pin_box [[$block findBTerm clk] getBBox]
set column_x [expr {[$core xMin] / double($dbu) + 20.0}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_net [add_clock_driver sg13g2_buf_16 clk_root_buffer $column_x $root_y $clock_net clk_root]

# Drive the trunk and the west column's registers from the root
set trunk_net [add_clock_driver sg13g2_buf_16 clk_trunk_buffer [expr {$column_x + 12.0}] $root_y $root_net clk_trunk]
lassign [pin_centre $sinks(west)] west_x west_y
set branch_net(west) [add_clock_driver sg13g2_buf_16 clk_west_buffer $west_x $west_y $root_net clk_west]

# Lay a repeated spine up the west column, along the north band and down the east column
# It feeds the north band's and east column's trees and the sun tables, which lie 1.2 to 8 mm
# of wire from the root. Repeaters stand every 800 um.
set band_y [expr {$strip_y + $strip_height + $plan::halo_y + 8.0}]
lassign [pin_centre $sinks(east)] east_x east_y
set east_column_x [expr {$strip_x + $strip_width + $plan::halo_x + 30.0}]
set corners [list [list $column_x $root_y] [list $column_x $band_y] [list $east_column_x $band_y] [list $east_column_x $east_y]]
set spacing 800.0
set spine {}
set input_net $root_net
set index 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set input_net [add_clock_driver sg13g2_buf_16 clk_spine_buffer_$index $x $y $input_net clk_spine_$index]
        lappend spine [list $input_net $x $y]
        incr index
    }
}
puts "Clock spine: $index repeaters from ([join [lindex $corners 0] {, }]) to ([join [lindex $corners end] {, }])"

# Return the spine net nearest a point
proc spine_tap {spine x y} {
    set best ""
    set best_distance 1e12
    foreach point $spine {
        lassign $point net px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Tap the north band's, east column's and sun tables' drivers from the spine
lassign [pin_centre $sinks(north)] north_x north_y
set branch_net(north) [add_clock_driver sg13g2_buf_16 clk_north_buffer $north_x $band_y \
    [spine_tap $spine $north_x $band_y] clk_north]
set branch_net(east) [add_clock_driver sg13g2_buf_16 clk_east_buffer $east_column_x $east_y \
    [spine_tap $spine $east_column_x $east_y] clk_east]
lassign [pin_centre $sinks(tables)] table_x table_y
set table_y [expr {$table_y - $plan::halo_y - 8.0}]
set table_net [add_clock_driver sg13g2_buf_8 clk_tables_buffer $table_x $table_y \
    [spine_tap $spine $table_x $table_y] clk_tables]

# Move the sinks onto their branches
foreach iterm $sinks(strips) {
    $iterm disconnect
    $iterm connect $trunk_net
}
foreach iterm $sinks(tables) {
    $iterm disconnect
    $iterm connect $table_net
}
foreach branch {west north east} {
    foreach iterm $sinks($branch) {
        $iterm disconnect
        $iterm connect $branch_net($branch)
    }
}
puts [format "Clock root at (%.2f, %.2f); sun-table driver at (%.2f, %.2f)" $column_x $root_y $table_x $table_y]

# Route the trunk at twice the minimum width and spacing
# The rule covers the whole path from the clk pin to the strips' clk pins.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $clock_net $root_net $trunk_net] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Non-default rule clock_trunk on [$clock_net getName], [$root_net getName], [$trunk_net getName]"

# Build trees only below the regional branches, the clock gates and the other clock ports
# The trunk, the spine and the tables' branch keep their own drivers; without this list the
# tree builder would buffer them again.
set tree_nets [list clk_west clk_north clk_east]
foreach inst [$block getInsts] {
    set gate_output [$inst findITerm GCLK]
    if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
        lappend tree_nets [[$gate_output getNet] getName]
    }
}
# aclk gets a root buffer of its own, so that its tree can be delayed to clk's after the
# tree is built: the two clocks are synchronous with aligned edges at their pins.
set aclk_net [[$block findBTerm aclk] getNet]
set tck_net [[$block findBTerm tck] getNet]
if {$aclk_net eq "NULL" || $tck_net eq "NULL"} {
    error "aclk or tck port has no net"
}
set aclk_sinks [$aclk_net getITerms]
lassign [pin_centre $aclk_sinks] aclk_x aclk_y
set aclk_tree [add_clock_driver sg13g2_buf_16 aclk_root_buffer $aclk_x $band_y $aclk_net aclk_registers]
foreach iterm $aclk_sinks {
    $iterm disconnect
    $iterm connect $aclk_tree
}
lappend tree_nets [$aclk_tree getName] [$tck_net getName]
# The tree builder splits the list at spaces and looks the names up as the database holds them.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "Tree roots: [llength $tree_nets] nets ([join [lrange $tree_nets 0 5] {, }] ...)"
