# ECO cells on a final database

namespace eval eco_cells {
    # Limits
    # The kit's Liberty allows a fanout of 8 on every net, clock nets included.
    variable fanout_limit 8
    variable leaf_reach 150.0
    variable clock_port clk

    # Cells added, fill taken out and stitches made, for the report
    variable added {}
    variable removed_fill {}
    variable stitches {}
    variable references [dict create]

    # Placement map: rows by height, occupied spans by row and bucket
    variable map_block ""
    variable rows
    variable spans
    variable bucket_um 20.0
}

# Return the database unit
proc eco_cells::dbu {} {
    return [$::block getDbUnitsPerMicron]
}

# Take an instance or net by name or handle
proc eco_cells::find_inst {inst} {
    if {[string match "_*_p_odb__dbInst" $inst]} {
        return $inst
    }
    set found [$::block findInst $inst]
    if {$found eq "NULL"} {
        error "no instance $inst"
    }
    return $found
}
proc eco_cells::find_net {net} {
    if {[string match "_*_p_odb__dbNet" $net]} {
        return $net
    }
    set found [$::block findNet $net]
    if {$found eq "NULL"} {
        error "no net $net"
    }
    return $found
}

# Count a net's loads: input pins and output ports
# Antenna diodes do not count, as the sign-off's fanout check leaves them aside; OpenSTA's own
# fanout report counts them.
proc eco_cells::load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Return an instance's centre in microns
proc eco_cells::center {inst} {
    set box [$inst getBBox]
    set dbu [dbu]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Measure from a point to the box of a net's cells, in microns, Manhattan
proc eco_cells::distance_to_net {net x_um y_um {loads_only 0}} {
    set dbu [dbu]
    set x [expr {$x_um * $dbu}]
    set y [expr {$y_um * $dbu}]
    set x_min 1e18
    set y_min 1e18
    set x_max -1e18
    set y_max -1e18
    foreach iterm [$net getITerms] {
        if {$loads_only && [$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set dx [expr {max(0.0, $x_min - $x, $x - $x_max)}]
    set dy [expr {max(0.0, $y_min - $y, $y - $y_max)}]
    return [expr {($dx + $dy) / $dbu}]
}

# Trace a net up through buffers, inverters and clock gates to its port
# Returns the port's name, the number of inversions, the first clock gate passed and the
# number of cells passed, with an empty name where a logic cell or nothing drives the net.
proc eco_cells::tree_root {net} {
    set inversions 0
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list [$bterm getName] $inversions $gate $depth]
                }
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
            set input [$inst findITerm A]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
            set input [$inst findITerm A]
            incr inversions
        } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
            set input [$inst findITerm CLK]
            if {$gate eq ""} {
                set gate [$inst getName]
            }
        } else {
            break
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return [list "" $inversions $gate $depth]
}

# Tell whether a net is a leaf of the functional clock's tree
# A leaf is driven by a clock buffer or a clock gate and clocks registers. Returns 2 where
# register clock pins are all its loads but antenna diodes, 1 where it also drives buffers or
# gates further down the tree, and 0 for any other net.
proc eco_cells::is_clock_leaf {net} {
    variable clock_port
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_\d+|s?lgcp_\d+)$} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match "*lgcp*" [$master getName]]} {
            incr registers
        } else {
            incr others
        }
    }
    if {$registers == 0 || [lrange [tree_root $net] 0 1] ne [list $clock_port 0]} {
        return 0
    }
    return [expr {$others == 0 ? 2 : 1}]
}

# List the functional clock's leaves, each with its kind
proc eco_cells::clock_leaves {} {
    set leaves {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set kind [is_clock_leaf $net]
        if {$kind > 0} {
            lappend leaves [list $net $kind]
        }
    }
    return $leaves
}

# Measure from a point to a leaf's registers, in microns, Manhattan
# Returns the distance to the box of the registers and the distance to the nearest register.
proc eco_cells::leaf_distance {net x_um y_um} {
    set box_distance [distance_to_net $net $x_um $y_um 1]
    set nearest 1e18
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [center [$iterm getInst]] x y
            set nearest [expr {min($nearest, abs($x - $x_um) + abs($y - $y_um))}]
        }
    }
    return [list $box_distance $nearest]
}

# Return the nearest leaf with room
# Without a model net, only leaves that clock registers alone count, and with free_only only
# those that no clock gate feeds. With a model net, only leaves under the model's clock gate
# (or free-running like it) and at its depth in the tree count, so that a new flop keeps the
# model's gating; with timing loaded, the one whose registers' mean arrival lies nearest the
# model's, in steps of 5 ps, wins among those within reach. Distance runs to the box of a
# leaf's registers, and of equals to the nearest register.
proc eco_cells::nearest_leaf {x_um y_um {model ""} {free_only 0}} {
    set timed 0
    if {$model ne ""} {
        lassign [tree_root $model] port inversions model_gate model_depth
        set timed [expr {![catch {mean_arrival $model ""} model_arrival] && $model_arrival ne ""}]
    }
    set candidates {}
    foreach entry [clock_leaves] {
        lassign $entry net kind
        if {[load_count $net] >= $eco_cells::fanout_limit} {
            continue
        }
        if {$model eq "" && ($kind != 2 || ($free_only && [lindex [tree_root $net] 2] ne ""))} {
            continue
        }
        if {$model ne "" && [lrange [tree_root $net] 2 3] ne [list $model_gate $model_depth]} {
            continue
        }
        lassign [leaf_distance $net $x_um $y_um] box_distance nearest
        if {$box_distance > $eco_cells::leaf_reach} {
            continue
        }
        set step 0
        if {$timed} {
            set step [expr {round(abs([mean_arrival $net ""] - $model_arrival) / 0.005)}]
        }
        lappend candidates [list $step [expr {round($box_distance)}] $nearest $net]
    }
    if {[llength $candidates] == 0} {
        return ""
    }
    set candidates [lsort -real -index 2 $candidates]
    set candidates [lsort -integer -index 1 $candidates]
    set candidates [lsort -integer -index 0 $candidates]
    return [lindex $candidates 0 3]
}

# Return the nearest clock leaf with room for one more register
# A preferred leaf with room wins at any distance. Where it is full, only leaves under the same
# clock gate and at the same depth count. An empty result means that no leaf with room lies
# within leaf_reach of the point, and the caller adds a leaf buffer.
proc clock_leaf_near {x_um y_um {prefer_net ""}} {
    if {$prefer_net eq ""} {
        return [eco_cells::nearest_leaf $x_um $y_um]
    }
    set net [eco_cells::find_net $prefer_net]
    if {![eco_cells::is_clock_leaf $net]} {
        error "clock_leaf_near: [$net getName] clocks no register of the $eco_cells::clock_port tree"
    }
    if {[eco_cells::load_count $net] < $eco_cells::fanout_limit} {
        return $net
    }
    lassign [eco_cells::tree_root $net] port inversions gate depth
    puts "clock_leaf_near: [$net getName] has [eco_cells::load_count $net] loads, searching under gate '$gate' at depth $depth"
    return [eco_cells::nearest_leaf $x_um $y_um $net]
}

# Add a clock buffer beside a full leaf, fed from the net above it
# from_net is a full leaf or a clock net to feed from directly. A full leaf's upper net feeds
# the new buffer where it has room, or else the upper net of the nearest leaf under the same
# clock gate and at the same depth; an empty from_net takes the nearest leaf of any gate, so
# the new leaf stands at the depth of the leaf beside it.
proc add_leaf_buffer {from_net x_um y_um name} {
    set limit $eco_cells::fanout_limit
    set feed ""
    set master ""

    # Feed a given clock net that is no leaf directly
    set model ""
    if {$from_net ne ""} {
        set model [eco_cells::find_net $from_net]
        if {![eco_cells::is_clock_leaf $model]} {
            set feed $model
            foreach iterm [$model getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
                    && [eco_cells::is_clock_leaf [[$inst findITerm X] getNet]]} {
                    set master [$inst getMaster]
                }
            }
            if {$master eq ""} {
                set master [[[$model getFirstOutput] getInst] getMaster]
            }
        }
    }

    # Find the nearest leaf buffer whose input net has room
    if {$feed eq ""} {
        set candidates {}
        if {$model ne ""} {
            lassign [eco_cells::tree_root $model] port inversions model_gate model_depth
            lappend candidates [list -1 $model]
        }
        foreach entry [eco_cells::clock_leaves] {
            lassign $entry net kind
            if {$model eq "" ? $kind != 2 : [lrange [eco_cells::tree_root $net] 2 3] ne [list $model_gate $model_depth]} {
                continue
            }
            lappend candidates [list [eco_cells::distance_to_net $net $x_um $y_um 1] $net]
        }
        foreach entry [lsort -real -index 0 $candidates] {
            set leaf [lindex $entry 1]
            set driver [[$leaf getFirstOutput] getInst]
            if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
                continue
            }
            set upper [[$driver findITerm A] getNet]
            if {[eco_cells::load_count $upper] < $limit && [lindex [eco_cells::tree_root $upper] 0] eq $eco_cells::clock_port} {
                set feed $upper
                set master [$driver getMaster]
                break
            }
        }
    }
    if {$feed eq ""} {
        error "add_leaf_buffer: no clock net with room to feed $name"
    }
    if {[eco_cells::load_count $feed] >= $limit} {
        error "add_leaf_buffer: [$feed getName] has [eco_cells::load_count $feed] loads already"
    }

    # Make the buffer and its leaf
    # A 4x buffer serves the few new flops of such a leaf. A copy of the tree's 16x leaf buffer
    # loaded the net above it with its input and made the 1.0 registers on that net's other
    # leaves later: on a first run of the top's ECO, hold at u_ingress/px_data[55] fell from
    # +0.092 to +0.079 ns at the fast corner.
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set buffer [odb::dbInst_create $::block $master $name]
    set leaf [odb::dbNet_create $::block "${name}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $leaf
    eco_cells::connect_supplies $buffer
    eco_cells::place_near $buffer $x_um $y_um
    lappend eco_cells::added [dict create name $name role "leaf buffer" feed [$feed getName] \
        feed_loads [eco_cells::load_count $feed]]
    puts [format "add_leaf_buffer: %s (%s) fed from %s, now %d loads" $name [$master getName] \
        [$feed getName] [eco_cells::load_count $feed]]
    return $leaf
}

# Trace a scan chain back from a net to its scan input
# Returns the port, the scan flops passed and the hardened blocks passed.
proc eco_cells::chain_back {net} {
    set flops {}
    set blocks {}
    for {set steps 0} {$steps < 200000} {incr steps} {
        if {$net eq "NULL"} {
            return [list "open" $flops $blocks]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list [$bterm getName] $flops $blocks]
                }
            }
            return [list "undriven [$net getName]" $flops $blocks]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]
        if {[$inst findITerm SCD] ne "NULL" && $pin eq "Q"} {
            lappend flops [$inst getName]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [$master getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
            lappend blocks "[$inst getName] chain $bit"
            set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
        } else {
            return [list "broken at [$inst getName]/$pin" $flops $blocks]
        }
    }
    return [list "loop" $flops $blocks]
}

# Find the scan path from a flop's output to the next scan input or a scan output
# Returns the pins along the path, each the load pin on the net before it (buffer inputs, then
# the next flop's SCD or the scan output port), or an empty list.
proc eco_cells::scan_path {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [list $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            return [list $bterm]
        }
    }
    if {$depth >= 12} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
            continue
        }
        set next [[$inst findITerm X] getNet]
        if {$next eq "NULL"} {
            continue
        }
        set rest [scan_path $next [expr {$depth + 1}]]
        if {[llength $rest] > 0} {
            return [concat [list $iterm] $rest]
        }
    }
    return {}
}

# Name a pin or port
proc eco_cells::pin_name {pin} {
    if {[string match "*dbBTerm" $pin]} {
        return "port [$pin getName]"
    }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# List the nets on scan flops' enable pins that trace to one port
proc eco_cells::enable_nets {port} {
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCE" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                dict set nets [$net getName] $net
                break
            }
        }
    }
    set found {}
    dict for {name net} $nets {
        if {[lindex [tree_root $net] 0] eq $port} {
            lappend found $net
        }
    }
    return $found
}

# Stitch a new scan flop into the chain of its nearest chain flop
# The flop F nearest the new one, on the same clock, passes its scan path on: the new flop's
# SCD takes the net that the path's first dedicated pin hangs on (F's Q net where that pin is
# the next flop's SCD), and that pin moves to the new flop's Q. The net keeps its load count,
# and buffers and hold delays of the path stay in it, now after the new flop. The scan enable
# joins F's enable net, or the nearest enable net with room where F's is full. A flop named
# as after serves as F instead of the nearest.
proc stitch_scan_flop {inst {after ""}} {
    set inst [eco_cells::find_inst $inst]
    set name [$inst getName]
    set limit $eco_cells::fanout_limit
    lassign [eco_cells::center $inst] x y

    # Find the new flop's clock
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        set root [list $eco_cells::clock_port 0]
    } else {
        set root [lrange [eco_cells::tree_root $clock_net] 0 1]
    }

    # Rank the chain flops on the same clock by distance
    set candidates {}
    if {$after ne ""} {
        set others [list [eco_cells::find_inst $after]]
    } else {
        set others [$::block getInsts]
    }
    foreach other $others {
        if {$other eq $inst || [$other findITerm SCD] eq "NULL"} {
            continue
        }
        lassign [eco_cells::center $other] other_x other_y
        lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    set flop ""
    set path {}
    foreach entry [lsort -real -index 0 $candidates] {
        set other [lindex $entry 1]
        set other_clock [[$other findITerm CLK] getNet]
        set q_net [[$other findITerm Q] getNet]
        if {$other_clock eq "NULL" || $q_net eq "NULL" || [lrange [eco_cells::tree_root $other_clock] 0 1] ne $root} {
            continue
        }
        set path [eco_cells::scan_path $q_net 0]
        if {[llength $path] > 0} {
            set flop $other
            set distance [lindex $entry 0]
            break
        }
    }
    if {$flop eq ""} {
        error "stitch_scan_flop: no chain flop [expr {$after eq "" ? "" : "$after "}]on the clock of $name"
    }

    # Note the chain before the edit
    set before [eco_cells::chain_back [[$flop findITerm Q] getNet]]
    set chain_port [lindex $before 0]
    set chain ""
    set length_before ""
    set out_net ""
    if {[regexp {^scan_in\[(\d+)\]$} $chain_port -> chain]} {
        set out_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
        set length_before [llength [lindex [eco_cells::chain_back $out_net] 1]]
    }

    # Take the first pin after which the path carries the chain alone
    set start 0
    for {set index [expr {[llength $path] - 2}]} {$index >= 0} {incr index -1} {
        set buffer [[lindex $path $index] getInst]
        if {[eco_cells::load_count [[$buffer findITerm X] getNet]] != 1} {
            set start [expr {$index + 1}]
            break
        }
    }
    set moved [lindex $path $start]
    set tail [$moved getNet]

    # Hang the new flop on the path
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
    }
    $scan_input connect $tail
    set output [$inst findITerm Q]
    set q_net [$output getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $::block "${name}_q"]
        $output connect $q_net
    }
    $moved disconnect
    $moved connect $q_net

    # Join a scan enable net with room
    set enable [$flop findITerm SCE]
    set enable_net [$enable getNet]
    set enable_note "as [$flop getName]"
    if {[eco_cells::load_count $enable_net] >= $limit} {
        set port [lindex [eco_cells::tree_root $enable_net] 0]
        set best ""
        set best_distance 1e18
        foreach net [eco_cells::enable_nets $port] {
            if {[eco_cells::load_count $net] >= $limit} {
                continue
            }
            set net_distance [eco_cells::distance_to_net $net $x $y]
            if {$net_distance < $best_distance} {
                set best $net
                set best_distance $net_distance
            }
        }
        if {$best eq ""} {
            error "stitch_scan_flop: no $port net with room for $name"
        }
        set enable_note [format "%s is full, nearest with room %.1f um away" [$enable_net getName] $best_distance]
        set enable_net $best
    }
    set new_enable [$inst findITerm SCE]
    if {[$new_enable getNet] ne "NULL"} {
        $new_enable disconnect
    }
    $new_enable connect $enable_net

    # Check the chain after the edit
    set length_after ""
    if {$chain ne ""} {
        set after [eco_cells::chain_back $out_net]
        set length_after [llength [lindex $after 1]]
        if {[lindex $after 0] ne $chain_port || $length_after != $length_before + 1 || $name ni [lindex $after 1]} {
            error "stitch_scan_flop: chain $chain broken after $name: [lindex $after 0], $length_after flops"
        }
    }
    set record [dict create flop $name after [$flop getName] distance $distance \
        moved [eco_cells::pin_name $moved] tail [$tail getName] enable [$enable_net getName] \
        enable_note $enable_note chain $chain length_before $length_before length_after $length_after]
    lappend eco_cells::stitches $record
    puts [format "stitch_scan_flop: %s after %s (%.1f um), %s moved to its Q, SCD on %s, SCE on %s (%s); chain %s %s -> %s flops" \
        $name [$flop getName] $distance [eco_cells::pin_name $moved] [$tail getName] \
        [$enable_net getName] $enable_note $chain $length_before $length_after]
    return $record
}

# Build the placement map of rows and occupied spans
# Fill cells count as free; blockages count as occupied.
proc eco_cells::build_map {} {
    variable map_block
    variable rows
    variable spans
    variable bucket_um
    variable row_base
    variable row_height
    set rows [dict create]
    set spans [dict create]
    set row_base [[$::block getCoreArea] yMin]
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        add_span [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        add_span [$box xMin] [$box yMin] [$box xMax] [$box yMax] "blockage"
    }
    set map_block $::block
}

# Mark a box as occupied in the map
proc eco_cells::add_span {x_min y_min x_max y_max owner} {
    variable rows
    variable spans
    variable row_base
    variable row_height
    set bucket [expr {round($eco_cells::bucket_um * [dbu])}]
    set first [expr {$row_base + (($y_min - $row_base) / $row_height) * $row_height}]
    for {set row_y $first} {$row_y < $y_max} {incr row_y $row_height} {
        if {![dict exists $rows $row_y]} {
            continue
        }
        for {set b [expr {$x_min / $bucket}]} {$b <= ($x_max - 1) / $bucket} {incr b} {
            dict lappend spans "$row_y $b" [list $x_min $x_max $owner]
        }
    }
}

# Return the nearest free place for a width, in database units
# Returns the x and y of the lower left corner and the row's orientation, searching rows
# outward from the point until no nearer place can exist.
proc eco_cells::free_place {width x_um y_um} {
    variable map_block
    variable rows
    variable spans
    if {$map_block ne $::block} {
        build_map
    }
    set dbu [dbu]
    set x0 [expr {$x_um * $dbu}]
    set y0 [expr {$y_um * $dbu}]
    set bucket [expr {round($eco_cells::bucket_um * $dbu)}]
    set height $eco_cells::row_height
    for {set reach [expr {100 * $dbu}]} {$reach <= 3200 * $dbu} {set reach [expr {2 * $reach}]} {
        set best ""
        set best_cost 1e18
        set ordered [lsort -real -index 0 [lmap row_y [dict keys $rows] {
            list [expr {abs($row_y + $height / 2.0 - $y0)}] $row_y
        }]]
        foreach entry $ordered {
            lassign $entry dy row_y
            if {$dy > $reach || $dy >= $best_cost} {
                break
            }
            set low [expr {$x0 - $reach}]
            set high [expr {$x0 + $reach}]
            set occupied {}
            for {set b [expr {int(floor($low / $bucket))}]} {$b <= int(floor($high / $bucket))} {incr b} {
                if {[dict exists $spans "$row_y $b"]} {
                    lappend occupied {*}[dict get $spans "$row_y $b"]
                }
            }
            set occupied [lsort -integer -index 0 $occupied]
            foreach segment [dict get $rows $row_y] {
                lassign $segment seg_min seg_max site orient
                set cursor [expr {max($seg_min, int(floor($low)))}]
                set cursor [expr {$seg_min + int(ceil(($cursor - $seg_min) / double($site))) * $site}]
                set limit [expr {min($seg_max, int(ceil($high)))}]
                foreach span [concat $occupied [list [list $limit $limit end]]] {
                    lassign $span span_min span_max
                    if {$span_max <= $cursor} {
                        continue
                    }
                    set gap_end [expr {min($span_min, $limit)}]
                    if {$gap_end - $cursor >= $width} {
                        # Snap the nearest position in the gap to the site grid
                        set want [expr {$x0 - $width / 2.0}]
                        set want [expr {max($cursor, min($gap_end - $width, $want))}]
                        set x [expr {$seg_min + int(round(($want - $seg_min) / double($site))) * $site}]
                        if {$x < $cursor} {
                            incr x $site
                        }
                        if {$x + $width > $gap_end} {
                            incr x [expr {-$site}]
                        }
                        if {$x >= $cursor && $x + $width <= $gap_end} {
                            set cost [expr {abs($x + $width / 2.0 - $x0) + $dy}]
                            if {$cost < $best_cost} {
                                set best_cost $cost
                                set best [list $x $row_y $orient]
                            }
                        }
                    }
                    if {$span_min >= $limit} {
                        break
                    }
                    set cursor [expr {max($cursor, $span_max)}]
                    set cursor [expr {$seg_min + int(ceil(($cursor - $seg_min) / double($site))) * $site}]
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "no free place of [expr {$width / $dbu}] um near $x_um $y_um"
}

# Place an instance on the nearest free sites and take out the fill there
# Only the fill cells under the new cell go, so every other cell keeps its place; the caller
# locks the cells it had, legalizes and fills the gaps again. Returns the distance from the
# point, in microns.
proc eco_cells::place_near {inst x_um y_um} {
    variable removed_fill
    set width [[$inst getMaster] getWidth]
    lassign [free_place $width $x_um $y_um] x y orient
    set dbu [dbu]

    # Take out the fill under the new cell
    set height [[$inst getMaster] getHeight]
    foreach fill [fill_in_box $x $y [expr {$x + $width}] [expr {$y + $height}]] {
        lappend removed_fill [list [$fill getName] [[$fill getMaster] getName] [$fill getLocation]]
        odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    add_span $x $y [expr {$x + $width}] [expr {$y + $height}] [$inst getName]
    return [expr {(abs($x + $width / 2.0 - $x_um * $dbu) + abs($y + $height / 2.0 - $y_um * $dbu)) / $dbu}]
}

# Find the fill cells that overlap a box
# Fill cells are indexed by row and bucket on first use.
proc eco_cells::fill_in_box {x_min y_min x_max y_max} {
    variable fill_index
    variable fill_block
    set bucket [expr {round($eco_cells::bucket_um * [dbu])}]
    if {![info exists fill_block] || $fill_block ne $::block} {
        set fill_index [dict create]
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
                lassign [$inst getLocation] x y
                dict lappend fill_index "$y [expr {$x / $bucket}]" $inst
            }
        }
        set fill_block $::block
    }
    set found {}
    for {set b [expr {$x_min / $bucket - 1}]} {$b <= $x_max / $bucket} {incr b} {
        set key "$y_min $b"
        if {![dict exists $fill_index $key]} {
            continue
        }
        set kept {}
        foreach fill [dict get $fill_index $key] {
            set box [$fill getBBox]
            if {[$box xMax] > $x_min && [$box xMin] < $x_max} {
                lappend found $fill
            } else {
                lappend kept $fill
            }
        }
        dict set fill_index $key $kept
    }
    return $found
}

# Return the free sites of a window, in microns of row
proc free_row_length {x_um y_um size_um} {
    if {$eco_cells::map_block ne $::block} {
        eco_cells::build_map
    }
    set dbu [eco_cells::dbu]
    set x_min [expr {round($x_um * $dbu)}]
    set x_max [expr {round(($x_um + $size_um) * $dbu)}]
    set y_min [expr {round($y_um * $dbu)}]
    set y_max [expr {round(($y_um + $size_um) * $dbu)}]
    set bucket [expr {round($eco_cells::bucket_um * $dbu)}]
    set free 0
    dict for {row_y segments} $eco_cells::rows {
        if {$row_y < $y_min || $row_y >= $y_max} {
            continue
        }
        set covered {}
        for {set b [expr {$x_min / $bucket}]} {$b <= $x_max / $bucket} {incr b} {
            if {[dict exists $eco_cells::spans "$row_y $b"]} {
                lappend covered {*}[dict get $eco_cells::spans "$row_y $b"]
            }
        }
        foreach segment $segments {
            lassign $segment seg_min seg_max
            set low [expr {max($seg_min, $x_min)}]
            set high [expr {min($seg_max, $x_max)}]
            if {$high <= $low} {
                continue
            }
            set cursor $low
            foreach span [lsort -integer -index 0 -unique $covered] {
                lassign $span span_min span_max
                if {$span_max <= $cursor || $span_min >= $high} {
                    continue
                }
                incr free [expr {max(0, $span_min - $cursor)}]
                set cursor [expr {max($cursor, $span_max)}]
            }
            incr free [expr {max(0, $high - $cursor)}]
        }
    }
    return [expr {$free / double($dbu)}]
}

# Connect a new cell's supply pins
# global_connect skips cells marked dont_touch (ODB-0383), so each new cell is connected here,
# before any mark.
proc eco_cells::connect_supplies {inst} {
    variable supply_nets
    variable supply_block
    if {![info exists supply_block] || $supply_block ne $::block} {
        set supply_nets [dict create]
        foreach net [$::block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                dict lappend supply_nets [$net getSigType] $net
            }
        }
        set supply_block $::block
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        if {![dict exists $supply_nets $type] || [llength [dict get $supply_nets $type]] != 1} {
            error "expected one $type net"
        }
        $iterm connect [lindex [dict get $supply_nets $type] 0]
    }
}

# Add a cell of the ECO, placed near a point
proc eco_cells::add_cell {master_name name x_um y_um role} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "an instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    connect_supplies $inst
    set moved [place_near $inst $x_um $y_um]
    lappend eco_cells::added [dict create name $name role $role distance $moved]
    return $inst
}

# Tie an input pin to a net
proc eco_cells::tie {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Add a tie cell and its net
proc eco_cells::add_tie {master name x_um y_um} {
    set inst [add_cell $master $name $x_um $y_um "tie"]
    set net [odb::dbNet_create $::block "${name}_net"]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

# Add a cluster of spare cells near a point
# Inputs are tied low through two tie-low cells of the cluster, five pins each under the
# fanout limit, and the flop's reset is tied high as synthesis ties it. The gates and ties are
# dont_touch. The flop is not: a dont_touch flop stops the tree builder (ODB-0370). It is
# clocked from a leaf with room, never tied, and stitched into its nearest chain, because an
# unclocked register fails the constrained check and every flop outside the TAP is scanned.
proc add_spare_cluster {name x_um y_um} {
    if {![string match "spare_*" $name]} {
        error "add_spare_cluster: $name must start with spare_"
    }

    # Place the flop first, since it needs the longest free run
    set flop [eco_cells::add_cell sg13g2_sdfrbpq_1 ${name}_flop $x_um $y_um "spare flop"]
    set gates {}
    foreach {master suffix} {sg13g2_inv_2 inv sg13g2_buf_2 buf sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_mux2_1 mux2} {
        lappend gates [eco_cells::add_cell $master ${name}_$suffix $x_um $y_um "spare gate"]
    }
    set low_gates [eco_cells::add_tie sg13g2_tielo ${name}_tielo_0 $x_um $y_um]
    set low_mux [eco_cells::add_tie sg13g2_tielo ${name}_tielo_1 $x_um $y_um]
    set high [eco_cells::add_tie sg13g2_tiehi ${name}_tiehi $x_um $y_um]

    # Tie the inputs
    lassign $gates inv buf nand2 nor2 mux2
    eco_cells::tie $inv A $low_gates
    eco_cells::tie $buf A $low_gates
    eco_cells::tie $nand2 A $low_gates
    eco_cells::tie $nand2 B $low_gates
    eco_cells::tie $nor2 A $low_gates
    eco_cells::tie $nor2 B $low_mux
    eco_cells::tie $mux2 A0 $low_mux
    eco_cells::tie $mux2 A1 $low_mux
    eco_cells::tie $mux2 S $low_mux
    eco_cells::tie $flop D $low_mux
    eco_cells::tie $flop RESET_B $high
    foreach inst [concat $gates [lmap tie {tielo_0 tielo_1 tiehi} {$::block findInst ${name}_$tie}]] {
        $inst setDoNotTouch 1
    }

    # Clock the flop from a free-running leaf with room, a gated one or a new leaf buffer
    # A free-running clock serves any later use of the spare flop.
    lassign [eco_cells::center $flop] flop_x flop_y
    set leaf [eco_cells::nearest_leaf $flop_x $flop_y "" 1]
    if {$leaf eq ""} {
        set leaf [clock_leaf_near $flop_x $flop_y]
    }
    if {$leaf eq ""} {
        set leaf [add_leaf_buffer "" $flop_x $flop_y ${name}_clock_buffer]
    }
    [$flop findITerm CLK] connect $leaf

    # Stitch the flop into its nearest chain
    stitch_scan_flop $flop
    return [concat [list $flop] $gates]
}

# Add a diode beside each input pin but the clock
# A stricter antenna deck found a gate inside the strip behind a strip input pin, which the
# top cannot see since the strip's abstract carries no gate area on its inputs. Each diode
# stands on the free sites nearest its pin inside the core. Ports that match a pattern in skip
# get none.
proc add_input_diodes {{skip {}}} {
    set dbu [eco_cells::dbu]
    set count 0
    set farthest 0.0
    foreach bterm [$::block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $port eq $eco_cells::clock_port || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern $port]} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set name "pin_diode_[string map {[ _ ] {}} $port]"
        set diode [eco_cells::add_cell sg13g2_antennanp $name $pin_x $pin_y "pin diode"]
        [$diode findITerm A] connect $net
        set distance [dict get [lindex $eco_cells::added end] distance]
        lset eco_cells::added end [dict merge [lindex $eco_cells::added end] [dict create port $port]]
        set farthest [expr {max($farthest, $distance)}]
        incr count
    }
    puts [format "add_input_diodes: %d diodes, the farthest %.1f um from its pin" $count $farthest]
    return $count
}

# Return a register's clock arrival at the slow corner, in ns
# The arrival is the latest over the corners loaded, the slow one's, divided by the late derate.
proc eco_cells::clock_arrival {inst} {
    return [expr {[get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise] / 1.05}]
}

# Return the mean clock arrival of the registers on a net, other than one
proc eco_cells::mean_arrival {net except} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $except && [[$iterm getMTerm] getName] eq "CLK" && ![$iterm isOutputSignal]} {
            lappend arrivals [clock_arrival $other]
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Describe a flop's clock: its leaf, the leaf's loads and gate, and with timing its arrival
# The arrival is set against the leaf's other registers, or for a flop alone on its leaf
# against the registers of the leaves beside it, and against a reference flop where the caller
# named one in eco_cells::references (new flop to reference, such as its stage's cold flop).
proc eco_cells::clock_note {inst timed} {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        return "clock open"
    }
    set gate [lindex [tree_root $leaf] 2]
    set note "leaf [$leaf getName] ([expr {$gate eq "" ? "free-running" : "under $gate"}]), [load_count $leaf] loads"
    if {!$timed} {
        return $note
    }
    set arrival [clock_arrival $inst]
    append note [format ", arrival %.3f ns" $arrival]
    set mean [mean_arrival $leaf $inst]
    if {$mean ne ""} {
        append note [format " (leaf's other registers %.3f ns, %+.3f ns)" $mean [expr {$arrival - $mean}]]
    } else {
        set driver [$leaf getFirstOutput]
        set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
        set arrivals {}
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            foreach iterm [[$input getNet] getITerms] {
                set sibling [$iterm getInst]
                if {[$iterm isOutputSignal] || $sibling eq [$driver getInst] || [$sibling findITerm X] eq "NULL"} {
                    continue
                }
                set sibling_leaf [[$sibling findITerm X] getNet]
                if {$sibling_leaf ne "NULL" && [is_clock_leaf $sibling_leaf]} {
                    lappend arrivals [mean_arrival $sibling_leaf ""]
                }
            }
        }
        if {[llength $arrivals] > 0} {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            append note [format " (registers of the %d leaves beside it %.3f ns, %+.3f ns)" [llength $arrivals] $mean [expr {$arrival - $mean}]]
        }
    }
    variable references
    if {[info exists references] && [dict exists $references [$inst getName]]} {
        set reference [find_inst [dict get $references [$inst getName]]]
        set reference_arrival [clock_arrival $reference]
        append note [format "; reference %s %.3f ns, %+.3f ns" [$reference getName] $reference_arrival \
            [expr {$arrival - $reference_arrival}]]
    }
    return $note
}

# Write every added cell with its place, and each flop's clock leaf and arrival
# Flops that the caller made and stitch_scan_flop stitched are listed after the added cells.
proc write_eco_report {file} {
    set dbu [eco_cells::dbu]
    set timed [expr {![catch {all_clocks} clocks] && [llength $clocks] > 0}]
    set out [open $file w]
    puts $out [format "%-40s %-18s %-12s %10s %10s  %s" name master role x_um y_um notes]
    set listed [dict create]
    set rows {}
    foreach record $eco_cells::added {
        lappend rows [list [dict get $record name] [dict get $record role] $record]
    }
    foreach record $eco_cells::stitches {
        lappend rows [list [dict get $record flop] "stitched flop" {}]
    }
    foreach row $rows {
        lassign $row name role record
        if {[dict exists $listed $name]} {
            continue
        }
        dict set listed $name 1
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            puts $out "$name removed"
            continue
        }
        lassign [$inst getLocation] x y
        set notes {}
        if {[dict exists $record port]} {
            lappend notes [format "port %s, %.1f um from its pin" [dict get $record port] [dict get $record distance]]
        }
        if {[dict exists $record feed]} {
            lappend notes "fed from [dict get $record feed] ([eco_cells::load_count [$::block findNet [dict get $record feed]]] loads)"
        }
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend notes [eco_cells::clock_note $inst $timed]
        }
        puts $out [format "%-40s %-18s %-12s %10.2f %10.2f  %s" $name [[$inst getMaster] getName] \
            [string map {" " _} $role] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $notes "; "]]
    }
    puts $out ""
    puts $out "Scan stitches"
    foreach record $eco_cells::stitches {
        puts $out [format "  %s after %s (%.1f um): %s moved to its Q, SCD on %s, SCE on %s (%s), chain %s %s -> %s" \
            [dict get $record flop] [dict get $record after] [dict get $record distance] [dict get $record moved] \
            [dict get $record tail] [dict get $record enable] [dict get $record enable_note] \
            [dict get $record chain] [dict get $record length_before] [dict get $record length_after]]
    }
    puts $out ""
    puts $out "Fill cells taken out: [llength $eco_cells::removed_fill]"
    foreach fill $eco_cells::removed_fill {
        lassign $fill fill_name master location
        puts $out [format "  %s %s %.2f %.2f" $fill_name $master [expr {[lindex $location 0] / double($dbu)}] \
            [expr {[lindex $location 1] / double($dbu)}]]
    }
    close $out
    puts "write_eco_report: [llength $eco_cells::added] cells, [llength $eco_cells::stitches] stitches, [llength $eco_cells::removed_fill] fill cells taken out, in $file"
}
