# Top power grid

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]

# Connect cells, strips and sun tables to the two supplies
# The tables' array supply VDDARRAY! runs at the core supply, so it joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the strips' TopMetal1 supply straps
# The top's TopMetal2 straps lie over them at the same pitch and offset, so both are found from
# the strip's own supply pins. Only pins that run nearly the strip's full height are straps;
# the strip's grid also has short stubs at its west end.
set strip_master [[$block getDataBase] findMaster $plan::strip_master]
lassign [plan::strip_origin $block 0] strip_x
set full_height [expr {0.9 * [$strip_master getHeight]}]
foreach net {VDD VSS} {
    set centers($net) {}
    foreach mterm [$strip_master getMTerms] {
        if {[$mterm getName] ne $net} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < $full_height} {
                    continue
                }
                lappend centers($net) [expr {$strip_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set strip_strap_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            }
        }
    }
    set centers($net) [lsort -real $centers($net)]
    if {[llength $centers($net)] < 2} {
        error "strip has fewer than two TopMetal1 straps on $net"
    }
}
set strap_pitch [expr {[lindex $centers(VDD) 1] - [lindex $centers(VDD) 0]}]
foreach net {VDD VSS} {
    set previous ""
    foreach center $centers($net) {
        if {$previous ne "" && abs($center - $previous - $strap_pitch) > 0.01} {
            error "strip's $net straps are not at one pitch ($previous, $center)"
        }
        set previous $center
    }
}
puts "Strip straps: width $strip_strap_width um, pitch $strap_pitch um, first VDD at [lindex $centers(VDD) 0] um, first VSS at [lindex $centers(VSS) 0] um"

# Lay TopMetal2 upright
# TopMetal2 carries only the supply at this level, and the grid generator lays straps in a
# layer's preferred direction, so the layer turns north to south while the grid is built. The
# hook after the grid turns it back.
set top_layer [$tech findLayer TopMetal2]
$top_layer setDirection VERTICAL

# Supply bars and taps
# One TopMetal1 bar per rail runs east to west in each of the north and south bar regions and
# joins every TopMetal2 strap of its rail. Five taps per rail enter on TopMetal2 over the bars:
# VDD three north and two south, VSS two north and three south, interleaved along x, so every
# tap position has one tap of each rail.
set bar_width 24.0
set bar_gap 3.0
set bar_edge 2.0
set tap_width 24.0
set south_outer [list VSS $bar_edge [expr {$bar_edge + $bar_width}]]
set south_inner [list VDD [expr {$bar_edge + $bar_width + $bar_gap}] [expr {$bar_edge + 2 * $bar_width + $bar_gap}]]
set north_outer [list VDD [expr {$die_height - $bar_edge - $bar_width}] [expr {$die_height - $bar_edge}]]
set north_inner [list VSS [expr {$die_height - $bar_edge - 2 * $bar_width - $bar_gap}] [expr {$die_height - $bar_edge - $bar_width - $bar_gap}]]
set bar_layer [$tech findLayer TopMetal1]

# Add a special wire box on a net
proc add_supply_box {net_name layer x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    set wires [$net getSWires]
    if {[llength $wires] == 0} {
        set wire [odb::dbSWire_create $net ROUTED]
    } else {
        set wire [lindex $wires 0]
    }
    odb::dbSBox_create $wire $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}

# Draw the bars
foreach bar [list $south_outer $south_inner $north_outer $north_inner] {
    lassign $bar net y0 y1
    add_supply_box $net $bar_layer $bar_edge $y0 [expr {$die_width - $bar_edge}] $y1
    puts [format "Bar %s TopMetal1 y %.2f to %.2f" $net $y0 $y1]
}

# Draw the taps centred on a strap of their rail near the tenths of the die width
# Each tap reaches from the die edge across its own bar.
set tap_nets(north) {VDD VSS VDD VSS VDD}
set tap_nets(south) {VSS VDD VSS VDD VSS}
set taps {}
set ::scd_strap_cuts {}
lassign [plan::strip_origin $block 0] strip0_x strip0_y
set band_south [expr {$strip0_y + [$strip_master getHeight] / double($dbu)}]
foreach side {north south} {
    for {set i 0} {$i < 5} {incr i} {
        set net [lindex $tap_nets($side) $i]
        set target [expr {$die_width * (2 * $i + 1) / 10.0}]
        set strap_offset [expr {[lindex $centers($net) 0] - floor(([lindex $centers($net) 0] - $core_west) / $strap_pitch) * $strap_pitch}]
        set center [expr {$strap_offset + round(($target - $strap_offset) / $strap_pitch) * $strap_pitch}]
        set bar [set ${side}_inner]
        if {$net eq [lindex [set ${side}_outer] 0]} {
            set bar [set ${side}_outer]
        }
        if {$side eq "north"} {
            set y0 [lindex $bar 1]
            set y1 $die_height
        } else {
            set y0 0
            set y1 [lindex $bar 2]
        }
        set x0 [expr {$center - $tap_width / 2}]
        set x1 [expr {$center + $tap_width / 2}]
        add_supply_box $net $top_layer $x0 $y0 $x1 $y1
        # A stem of the top strap's width joins the tap to its strap over the band or the south
        # rows, and the band's TopMetal1 strap stops under each north tap
        # On runs/top-eco-06 the grid straps under the taps ended short of their own tap and bar
        # (north at y 2,914.60 um, south from 63.63 um), so strip 0's current reached the VDD tap
        # at x 454.34 um sideways through the north band's Metal1 rails, 101% of the current
        # density bar there. A static solve of that run's grid with the stems read 114% (the
        # band's TopMetal1 strap then fed the rails from the stem), and with the stems and the
        # strap stopped under the north taps 86.8%, the band's rails then fed from the
        # neighbouring straps; the blockage that stops the strap goes once the grid is built.
        if {$side eq "north"} {
            add_supply_box $net $top_layer [expr {$center - $strip_strap_width}] [expr {$band_south - 20.0}] \
                [expr {$center + $strip_strap_width}] $y0
            lappend ::scd_strap_cuts [odb::dbObstruction_create $block $bar_layer \
                [expr {round(($center - $strip_strap_width / 2) * $dbu)}] [expr {round($band_south * $dbu)}] \
                [expr {round(($center + $strip_strap_width / 2) * $dbu)}] [expr {round(($die_height - 56.70) * $dbu)}]]
        } else {
            add_supply_box $net $top_layer [expr {$center - $strip_strap_width}] $y1 \
                [expr {$center + $strip_strap_width}] 75.0
        }
        lappend taps [list $net $x0 $y0 $x1 $y1]
        puts [format "Tap %s %s TopMetal2 x %.2f to %.2f, y %.2f to %.2f, centre (%.2f, %.2f)" \
            $net $side $x0 $x1 $y0 $y1 $center [expr {($y0 + $y1) / 2}]]
    }
}

# Core grid
# The top's own rows get Metal1 rails joined to TopMetal1 straps north to south, which lie
# under the TopMetal2 straps at the strips' pitch and offset. Metal5 runs parallel to the rails
# on this kit and, between them and TopMetal1, stops the rails' via stacks (PDN-0179), so the
# rows take no Metal5 straps. TopMetal2 straps are twice the strips' width, for the top's 1.0%
# share of the drop, and run the die's full height to both pairs of bars. Offsets count from
# the core's lower left corner to the strap's centre.
set rail_width 0.44
set top_strap_width [expr {2 * $strip_strap_width}]
set vdd_offset [expr {[lindex $centers(VDD) 0] - $core_west - floor(([lindex $centers(VDD) 0] - $core_west) / $strap_pitch) * $strap_pitch}]
set vss_offset [expr {[lindex $centers(VSS) 0] - $core_west - floor(([lindex $centers(VSS) 0] - $core_west) / $strap_pitch) * $strap_pitch}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach net {VDD VSS} offset [list $vdd_offset $vss_offset] {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $strip_strap_width \
        -pitch $strap_pitch -offset $offset
    add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $top_strap_width \
        -pitch $strap_pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Strip grid
# The strips' TopMetal1 supply pins join the TopMetal2 straps along their whole overlap.
define_pdn_grid -name strips -macro -cells $plan::strip_master -voltage_domains CORE
add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

# Sun table grid
# Metal5 straps run east to west over each table, across its upright Metal4 VDD!, VDDARRAY!
# and VSS! pins, and join the TopMetal1 straps above.
set table_strap_width 2.0
set table_strap_pitch 20.0
set table_strap_offset 5.0
# The grid's halo runs 1 um inside the tables' placement halo in y: at the full halo its edge
# (2,721.60 - 15.12 = 2,706.48 um) lay on the centre of the VSS rail below the tables, which
# then had no via stack from x 2,975 to 4,643 um and was fed from its ends alone; on the
# sign-off of runs/top-eco-06 that rail held the block's worst VSS drop (13.1 mV, 1.088%
# against 1%). A rebuild of this grid with the halo 1 um smaller added exactly those stacks,
# and a static solve with the same powers read 0.93% there.
define_pdn_grid -name tables -macro -cells $plan::sram_master -grid_over_boundary \
    -voltage_domains CORE -halo [list $plan::halo_x [expr {$plan::halo_y - 1.0}] $plan::halo_x [expr {$plan::halo_y - 1.0}]]
add_pdn_stripe -grid tables -layer Metal5 -width $table_strap_width -pitch $table_strap_pitch \
    -offset $table_strap_offset
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

# Bar grid
# The bars and taps drawn above join the TopMetal2 straps that cross them.
define_pdn_grid -name bars -existing
add_pdn_connect -grid bars -layers {TopMetal1 TopMetal2}
