# Strip floorplan and scan targets
# Usage: STRIP_ODB=placed.odb [STRIP_FLOW=flow/scd_strip] openroad -no_init -exit scripts/check_floorplan.tcl

set odb_file $::env(STRIP_ODB)
set flow_dir [expr {[info exists ::env(STRIP_FLOW)] ? $::env(STRIP_FLOW) : "flow/scd_strip"}]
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

# Targets from the specification's floorplan and scan plan
set target_utilization 52.0
set utilization_tolerance 6.0
set target_chains 8
set longest_chain 1000
set top_signal_layer TopMetal1
set pin_sides {
    clk west rst_n west strip_id* west px_* west sun_* west dem_* west cfg_* west bist_* west
    scan_* west test_mode west cl_* east hn_* north hs_* south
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
source $flow_dir/plan.tcl

# Hold the routing layers to Metal1 up to TopMetal1
set top_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
verdict routing_top_layer [expr {$top_layer eq $top_signal_layer}] "MAX_ROUTING_LAYER $top_layer, target $top_signal_layer"
set bottom_layer [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
verdict routing_bottom_layer [expr {$bottom_layer in {Metal1 Metal2}}] "MIN_ROUTING_LAYER $bottom_layer"

# Hold the chain count setting
set chains_setting [expr {[dict exists $settings SCAN_CHAINS] ? [dict get $settings SCAN_CHAINS] : 0}]
verdict scan_chain_setting [expr {$chains_setting == $target_chains}] "SCAN_CHAINS $chains_setting, target $target_chains"

# Read the placed design
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Measure utilization as cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend banks $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f" \
        $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]

# Hold the banks to one row on the north edge, R0, pins facing south
verdict bank_count [expr {[llength $banks] == 4}] "[llength $banks] banks"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach bank $banks {
    set name [$bank getName]
    set box [$bank getBBox]
    set orient [$bank getOrient]
    set status [$bank getPlacementStatus]
    verdict "orientation $name" [expr {$orient eq "R0" && $status in {FIRM LOCKED COVER}}] "$orient, $status"
    set north_gap [expr {[$core yMax] - [$box yMax]}]
    verdict "north_edge $name" [expr {$north_gap >= 0 && $north_gap < $row_height}] \
        [format "%.2f um below the core's north edge" [expr {$north_gap / $dbu}]]
    set off_south 0
    foreach mterm [[$bank getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape yMin] != 0} {
                    incr off_south
                }
            }
        }
    }
    verdict "pins_south $name" [expr {$off_south == 0}] "$off_south signal pin shapes off the south edge"
}

# Hold every cell out of the banks' keep-outs
set halo [expr {round($plan::halo * $dbu)}]
foreach bank $banks {
    set box [$bank getBBox]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
            && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr inside
        }
    }
    verdict "keep_out [$bank getName]" [expr {$inside == 0}] "$inside cells within $plan::halo um"
}

# Hold every pin to its side
set east_end [lindex [plan::bank_row $block] 1]
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
        continue
    }
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    set expected ""
    foreach {pattern target} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $target
            break
        }
    }
    if {$side ne $expected} {
        lappend wrong "$name on $side, not $expected"
    } elseif {$side in {north south} && [$box xMin] / $dbu < $east_end} {
        lappend wrong "$name over the bank row"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0 && $unplaced == 0}] \
    "[llength $wrong] misplaced, $unplaced unplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# Hold the supply pins to TopMetal1
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    verdict "supply_pins $supply" [expr {$layers eq "TopMetal1"}] "pins on [expr {[llength $layers] ? $layers : "nothing"}]"
}

# Follow a net through buffers to the input pins it reaches
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

# Trace each chain from scan_in to scan_out
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        incr plain_flops
    }
}
verdict full_scan [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops unscanned flops"
set on_chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set last ""
    set end ""
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    set end [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "NULL" || $length > $scan_flops} {
            break
        }
        incr length
        set last [$next getName]
        set net [[$next findITerm Q] getNet]
    }
    incr on_chains $length
    verdict "chain $chain" [expr {$length > 0 && $length <= $longest_chain && $end eq "scan_out\[$chain\]"}] \
        "$length flops, ends at [expr {$end eq "" ? "nothing" : $end}]"
    verdict "chain_end $chain" [expr {$last ne "" && ![string match *meta_q* $last]}] "last flop $last"
}
verdict chain_cover [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"

# Hold every scan enable to scan_en
set enable_loads [loads_through_buffers [[$block findBTerm scan_en] getNet]]
set enables 0
foreach load $enable_loads {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCE" && [[$load getInst] findITerm SCD] ne "NULL"} {
        incr enables
    }
}
verdict scan_enable [expr {$enables == $scan_flops}] "$enables of $scan_flops scan enables on scan_en"

# Summarize
puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
