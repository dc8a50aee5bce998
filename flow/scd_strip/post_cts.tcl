# Strip timing after the clock tree

# Budget ports from the built tree
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/scd_strip.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take each bank's clock from the tree ahead of its registers
# A bank's read data has the strip's tightest path and its inputs the largest hold need, so its
# clock pin moves up its branch to the net whose arrival lies nearest 0.5 ns before the mean
# arrival at the registers of its own wrapper.
set bank_lead 0.5
set flops {}
foreach cell [get_cells -hierarchical *] {
    if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
        lappend flops $cell
    }
}
foreach bank [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
    set bank_name [get_full_name $bank]
    set wrapper "[file dirname $bank_name]/"
    set arrivals {}
    foreach flop $flops {
        if {[string first $wrapper [get_full_name $flop]] == 0} {
            lappend arrivals [get_property [get_pins -of_objects $flop -filter "name == CLK"] arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no registers found beside $bank_name"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $bank_lead}]

    # Walk up the branch from the bank's clock pin
    set clock_pin [get_pins -of_objects $bank -filter "name == A_CLK"]
    set own_arrival [get_property $clock_pin arrival_max_rise]
    set best_net ""
    set best_error 1e9
    set best_arrival 0
    set pin $clock_pin
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set arrival [get_property $driver arrival_max_rise]
        set error [expr {abs($arrival - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_net $net
            set best_arrival $arrival
        }
        set driver_cell [get_cells -of_objects $driver]
        if {![string match "sg13g2_buf*" [get_property $driver_cell ref_name]]} {
            break
        }
        set pin [get_pins -of_objects $driver_cell -filter "direction == input"]
    }
    if {$best_net eq ""} {
        error "no clock net found above $bank_name"
    }

    # Move the clock pin to the chosen net
    set clock_term [[sta::sta_to_db_inst $bank] findITerm A_CLK]
    set new_net [sta::sta_to_db_net $best_net]
    if {[$new_net getName] ne [[$clock_term getNet] getName]} {
        $clock_term disconnect
        $clock_term connect $new_net
    }
    puts [format "Bank %s: registers %.3f ns, clock pin %.3f ns, moved to %s at %.3f ns" \
        $bank_name [expr {$target + $bank_lead}] $own_arrival [$new_net getName] $best_arrival]
}
estimate_parasitics -placement

# Return the clock pins of the registers under a clock net, through the tree's buffers
proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next_nets {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential]} {
                    lappend found $iterm
                } elseif {[string match "sg13g2_buf*" [$master getName]] || [string match "sg13g2_inv*" [$master getName]]} {
                    set out [[$iterm getInst] findITerm [expr {[string match "sg13g2_buf*" [$master getName]] ? "X" : "Y"}]]
                    if {[$out getNet] ne "NULL"} {
                        lappend next_nets [$out getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $found
}

proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# Take each clock gate ahead of its registers by its own delay
# The gates hang on the tree like registers, so the registers behind a gate came up to 2 ns
# after the free ones. Each gate's clock pin moves up its branch to the net that brings its
# registers nearest the free registers' mean arrival.
set block [ord::get_db_block]
set gated {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_slgcp*" [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach iterm [registers_below [[$inst findITerm GCLK] getNet]] {
            dict set gated [$iterm getInst] 1
        }
    }
}
set free_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match "sg13g2_slgcp*" [$master getName]] && ![dict exists $gated $inst]} {
        set clock_term [$inst findITerm CLK]
        if {$clock_term ne "NULL" && [$clock_term getNet] ne "NULL"} {
            lappend free_arrivals [pin_arrival $clock_term]
        }
    }
}
set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
puts [format "Free registers: %d, mean clock arrival %.3f ns" [llength $free_arrivals] $free_mean]
set gates_per_buffer 4
set lead_buffer sg13g2_buf_8
set lead_delay 0.25
set groups {}
foreach gate $gates {
    set below [registers_below [[$gate findITerm GCLK] getNet]]
    if {[llength $below] == 0} {
        continue
    }
    set arrivals [lmap iterm $below {pin_arrival $iterm}]
    set gate_term [$gate findITerm CLK]
    set gate_arrival [pin_arrival $gate_term]
    set own_delay [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $gate_arrival}]
    set target [expr {$free_mean - $own_delay - $lead_delay}]

    # Walk up the branch from the gate's clock pin
    set best_net ""
    set best_error [expr {abs($gate_arrival - $target - $lead_delay)}]
    set best_arrival $gate_arrival
    set net [$gate_term getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        set arrival [pin_arrival $input]
        set error [expr {abs($arrival - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_net $net
            set best_arrival $arrival
        }
    }
    if {$best_net ne ""} {
        dict lappend groups [$best_net getName] $gate
    }
    puts [format "Clock gate %s: %d registers, own delay %.3f ns, clock pin %.3f ns, lead from %s at %.3f ns" \
        [$gate getName] [llength $below] $own_delay $gate_arrival \
        [expr {$best_net eq "" ? "its own leaf" : [$best_net getName]}] $best_arrival]
}

# Hang each group of gates on a buffer of its own from the chosen net
# A buffer beside the gates keeps the upper net's load and wire as they were.
set master [[ord::get_db] findMaster $lead_buffer]
set lead_count 0
dict for {net_name members} $groups {
    set upper [$block findNet $net_name]
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
    for {set first 0} {$first < [llength $members]} {incr first $gates_per_buffer} {
        set group [lrange $members $first [expr {$first + $gates_per_buffer - 1}]]
        set sum_x 0
        set sum_y 0
        foreach gate $group {
            lassign [$gate getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "clock_gate_lead_$lead_count"
        set buffer [odb::dbInst_create $block $master $name]
        set lead_net [odb::dbNet_create $block "${name}_clk"]
        $lead_net setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm X] connect $lead_net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        foreach gate $group {
            set gate_term [$gate findITerm CLK]
            $gate_term disconnect
            $gate_term connect $lead_net
        }
        incr lead_count
    }
}
puts "Clock gate lead buffers: $lead_count"
estimate_parasitics -placement

# Budget the ports again from the new arrivals
# The port budgets count from a register whose arrival lay at the mean when the constraints
# were read. That register may sit behind a gate that now runs 0.7 ns earlier, which moved
# every port's outside clock with it and set 1,168 input hold misses of up to 0.66 ns.
read_sdc $::env(PROJECT_ROOT)/constraints/scd_strip.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize and connect the new cells
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
