# The resizer's repairs with the scan hops left to delay cells
#
# On the first three routes of the 2.0 strip the resizer's hold repair on the global routes took
# the misses from about 1,300 endpoints and -128 ns to -0.63 ns, then went on past 1,230
# passes with its worst endpoint, a scan hop (into u_illum/sun_q[30] at -0.217 ns, and into
# u_illum/first_post_q[3] at -0.133 ns), unchanged, and the stages were stopped;
# -max_passes did not end it. Here the scan data pins are held out of each repair by a hold
# false path, taken out again as soon as the repair returns, so it never reaches a written
# constraint file and sign-off judges every scan hop. After a repair that fixes hold, each
# scan data pin still under the margin gets delay cells (flow/l2/scan_hold.tcl). A scan data pin
# is the end of its hop alone, so a delay cell in front of it changes no other path; the
# calling script legalizes the new cells and routes their nets with its own changes.
#
# Sourced by a hook or a stage script before the repairs that it wraps.

source $::env(PROJECT_ROOT)/flow/l2/scan_hold.tcl
if {[info commands flow_repair_timing] eq ""} {
    rename repair_timing flow_repair_timing
}
proc repair_timing {args} {
    set scan_data [get_pins -hierarchical -filter "lib_pin_name == SCD"]
    if {[llength $scan_data] == 0} {
        error "scan_repair: no scan data pin found"
    }
    set_false_path -hold -to $scan_data
    flow_repair_timing {*}$args
    unset_path_exceptions -hold -to $scan_data
    if {"-setup" ni $args} {
        if {[info exists ::scan_pad_placement] && $::scan_pad_placement} {
            pad_scan_hold_on_placement $::env(HOLD_SLACK_MARGIN)
        } else {
            pad_scan_hold $::env(HOLD_SLACK_MARGIN)
        }
    }
}

# Pad the scan hops on the placement's wire estimates, inside an incremental global route
# On the global route's estimates each delay cell took about 4 s (666 cells in about 50 minutes
# on the 2.0 strip's sixth route), mostly the router's update of the changed nets after each
# insertion. On the placement's estimates the padding decides on Steiner wires; the new cells
# are legalized and their nets routed by the incremental global route, and the global route's
# estimates are restored for what follows. The closing ECO pads again on extracted wires.
proc pad_scan_hold_on_placement {margin} {
    global_route -start_incremental
    estimate_parasitics -placement
    set padded [pad_scan_hold $margin]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    return $padded
}
