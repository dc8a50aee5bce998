# Top floorplan targets
#
# Usage: openroad -no_init -exit scripts/check_top_floorplan.tcl, with TOP_ODB set to the placed
# database, TOP_FLOW (default flow/scd) to the flow settings that built it and TOP_LAYOUT
# (default signoff/scd.layout.toml) to the sign-off layout settings.

set odb_file $::env(TOP_ODB)
set flow_dir [expr {[info exists ::env(TOP_FLOW)] ? $::env(TOP_FLOW) : "flow/scd"}]
set layout_file [expr {[info exists ::env(TOP_LAYOUT)] ? $::env(TOP_LAYOUT) : "signoff/scd.layout.toml"}]
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "  pass  $name: $detail"
    } else {
        incr failed
        puts "  FAIL  $name: $detail"
    }
}

# Targets from the specification's floorplan
set aspect_low 1.5
set aspect_high 1.7
set channel_limit 40.0
set band_tolerance 1.0
set top_signal_layer TopMetal1
set tap_min_width 20.0
set pin_sides {
    clk west rst_n west in_* west
    out_* east
    aclk north aresetn north s_axi_* north tck north tms north tdi north tdo north trst_n north
    scan_* north test_mode north
}

# Read the flow settings
puts "Reading the flow settings in $flow_dir"
set settings {}
foreach file [glob $flow_dir/*.mk] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}
foreach name {SCD_WEST_UM SCD_EAST_UM SCD_NORTH_UM SCD_SOUTH_UM SCD_CHANNEL_UM} {
    set ::env($name) [dict get $settings $name]
}
source $flow_dir/plan.tcl

# Hold the routing layers to Metal2 up to TopMetal1
set top_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
verdict routing_top_layer [expr {$top_layer eq $top_signal_layer}] "MAX_ROUTING_LAYER $top_layer, target $top_signal_layer"

# Read the placed design
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Hold the outline to about 1.6 to 1, long side west to east
set aspect [expr {$die_width / $die_height}]
verdict outline_aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%.2f x %.2f um, %.3f to 1, target %.1f to %.1f" $die_width $die_height $aspect $aspect_low $aspect_high]

# Find the strips
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $plan::strip_master} {
        lappend strips [$inst getName] $inst
    }
}
verdict strip_count [expr {[dict size $strips] == $plan::strip_count}] "[dict size $strips] strips"

# Hold the strips to one x, R0, fixed, north to south in index order
set previous ""
set strip_boxes {}
for {set k 0} {$k < $plan::strip_count} {incr k} {
    set name u_strip$k
    if {![dict exists $strips $name]} {
        verdict "strip $name" 0 "missing"
        continue
    }
    set inst [dict get $strips $name]
    set box [$inst getBBox]
    lappend strip_boxes $box
    verdict "orientation $name" [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getOrient], [$inst getPlacementStatus]"
    verdict "west_column $name" [expr {abs([$box xMin] / $dbu - $plan::west) <= $band_tolerance}] \
        [format "strip at x %.2f um, west column %.2f um" [expr {[$box xMin] / $dbu}] $plan::west]
    set east_column [expr {$die_width - [$box xMax] / $dbu}]
    verdict "east_column $name" [expr {abs($east_column - [dict get $settings SCD_EAST_UM]) <= $band_tolerance}] \
        [format "east column %.2f um, target %s" $east_column [dict get $settings SCD_EAST_UM]]
    if {$previous ne ""} {
        set channel [expr {([$previous yMin] - [$box yMax]) / $dbu}]
        verdict "channel above $name" [expr {$channel > 0 && $channel <= $channel_limit}] \
            [format "%.2f um, at most %.0f" $channel $channel_limit]
    }
    set previous $box
}

# Hold the north and south bands
if {[llength $strip_boxes] == $plan::strip_count} {
    set north_band [expr {$die_height - [[lindex $strip_boxes 0] yMax] / $dbu}]
    set south_band [expr {[[lindex $strip_boxes end] yMin] / $dbu}]
    verdict north_band [expr {abs($north_band - [dict get $settings SCD_NORTH_UM]) <= $band_tolerance}] \
        [format "%.2f um, target %s" $north_band [dict get $settings SCD_NORTH_UM]]
    verdict south_band [expr {abs($south_band - [dict get $settings SCD_SOUTH_UM]) <= $band_tolerance}] \
        [format "%.2f um, target %s" $south_band [dict get $settings SCD_SOUTH_UM]]
}

# Keep the channels plain
# No cell may lie between two strips, so the channels carry only the hand-off wires.
set in_channels 0
for {set k 1} {$k < [llength $strip_boxes]} {incr k} {
    set upper [lindex $strip_boxes [expr {$k - 1}]]
    set lower [lindex $strip_boxes $k]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] > [$lower yMax] && [$box yMin] < [$upper yMin] && [$box xMax] > [$lower xMin] && [$box xMin] < [$lower xMax]} {
            incr in_channels
        }
    }
}
verdict plain_channels [expr {$in_channels == 0}] "$in_channels cells in the channels"

# Hold the sun tables to the north band's east end, R0, pins facing south
set tables [plan::instances_of $block $plan::sram_master]
verdict table_count [expr {[llength $tables] == 2}] "[llength $tables] sun tables"
foreach name $tables {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set in_band [expr {[llength $strip_boxes] > 0 && [$box yMin] >= [[lindex $strip_boxes 0] yMax] && [$box xMin] / $dbu > $die_width / 2}]
    verdict "place $name" [expr {$in_band && [$inst getOrient] eq "R0"}] \
        [format "(%.2f, %.2f) %s, north band east half" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient]]
}

# Find the edge that a pin lies on
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}

# Hold every signal pin to its side
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set edge [pin_edge $bterm]
    if {$side eq "" || $edge ne $side} {
        lappend wrong "$name on $edge, target [expr {$side eq "" ? "none" : $side}]"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] of $signal_pins pins off their side [lrange $wrong 0 4]"

# Put the clock at mid-height
set clock_box [[$block findBTerm clk] getBBox]
set clock_height [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
verdict clock_mid_height [expr {abs($clock_height - $die_height / 2) <= 0.02 * $die_height}] \
    [format "clk at %.2f um, die middle %.2f um" $clock_height [expr {$die_height / 2}]]

# Hold each lane's pins within its strip's latitude
foreach {prefix width} {in_data 48 out_data 28} {
    for {set k 0} {$k < [llength $strip_boxes]} {incr k} {
        set strip [lindex $strip_boxes $k]
        set outside 0
        for {set bit [expr {$k * $width}]} {$bit < ($k + 1) * $width} {incr bit} {
            set box [[$block findBTerm "$prefix\[$bit\]"] getBBox]
            if {[$box yMin] < [$strip yMin] || [$box yMax] > [$strip yMax]} {
                incr outside
            }
        }
        verdict "latitude $prefix lane $k" [expr {$outside == 0}] "$outside of $width pins outside strip $k's latitude"
    }
}

# Hold the register file's pins to the north edge's west half and test access east of them
set axi_east 0
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
        set axi_east [expr {max($axi_east, [[$bterm getBBox] xMax])}]
    }
}
verdict axi_west_half [expr {$axi_east / $dbu <= $die_width / 2}] [format "last AXI pin at x %.2f um" [expr {$axi_east / $dbu}]]
set tap_west [[[$block findBTerm tck] getBBox] xMin]
verdict test_access_east [expr {$tap_west > $axi_east}] [format "tck at x %.2f um" [expr {$tap_west / $dbu}]]

# Count the supply taps on each edge
set taps {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "inside")}]
            lappend taps [list $net $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
}
foreach {net edge target} {VDD north 3 VDD south 2 VSS north 2 VSS south 3} {
    set count 0
    foreach tap $taps {
        lassign $tap tap_net tap_edge x0 y0 x1 y1 layer
        if {$tap_net eq $net && $tap_edge eq $edge && $layer eq "TopMetal2" && ($x1 - $x0) / $dbu >= $tap_min_width} {
            incr count
        }
    }
    verdict "taps $net $edge" [expr {$count == $target}] "$count TopMetal2 taps at least $tap_min_width um wide, target $target"
}

# Interleave the taps along each edge
foreach edge {north south} {
    set order {}
    foreach tap [lsort -integer -index 2 $taps] {
        if {[lindex $tap 1] eq $edge} {
            lappend order [lindex $tap 0]
        }
    }
    set alternating 1
    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[lindex $order $i] eq [lindex $order [expr {$i - 1}]]} {
            set alternating 0
        }
    }
    verdict "interleaved $edge" $alternating "west to east: $order"
}

# Hold the sign-off sources to the taps
puts "Reading $layout_file"
set channel [open $layout_file]
set layout_text [read $channel]
close $channel
set sources 0
set off_tap {}
foreach {match net body} [regexp -all -inline {sources\.(\w+)\s*=\s*\[((?:\s*\[[^\]]*\]\s*,?)*)\s*\]} $layout_text] {
    foreach {point layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        incr sources
        set on_tap 0
        foreach tap $taps {
            lassign $tap tap_net tap_edge x0 y0 x1 y1 tap_layer
            if {$tap_net eq $net && $tap_layer eq $layer && $x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
                set on_tap 1
            }
        }
        if {!$on_tap} {
            lappend off_tap "$net ($x, $y)"
        }
    }
}
verdict power_sources [expr {$sources == 10 && [llength $off_tap] == 0}] "$sources sources, off their taps: $off_tap"

# Report
puts "Top floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
