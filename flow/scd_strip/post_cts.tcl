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

# Repair setup, then legalize and connect the new cells
# Hold waits for global route, whose parasitics left the last tree 30 hold misses. On
# placement wires the hold repair here put about 600 delay cells into the row copy.
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement
