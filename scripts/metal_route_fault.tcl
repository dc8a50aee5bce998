# Routing session of a metal-only patch with one fault put in ahead of it
# The self-test of flow/common/metal_route.tcl: METAL_FAULT names the fault, and the session
# must stop with that guard's message. The routing script itself is sourced as the stage runs it.
#   none        the router as it is (the control, which must pass)
#   no_report   the router routes nothing and writes no violation report
#   violation   the router routes, then its report gains one violation
#   unrouted    the router routes nothing and writes an empty report
#   held_listed a routed net that the patch did not change stands in the list of changed nets
set fault $::env(METAL_FAULT)
rename detailed_route metal_selftest_detailed_route
if {$fault ni {none no_report violation unrouted held_listed}} {
    puts "metal_route_fault: unknown fault $fault"
    exit 1
}
proc detailed_route {args} {
    set flag [lsearch -exact $args -output_drc]
    if {$flag < 0} {
        error "metal_route_fault: the routing script called the router without -output_drc"
    }
    set report [lindex $args [expr {$flag + 1}]]
    switch -- $::fault {
        none {
            metal_selftest_detailed_route {*}$args
        }
        no_report {
            puts "metal_route_fault: the router routes nothing and writes no report"
        }
        violation {
            metal_selftest_detailed_route {*}$args
            set out [open $report a]
            puts $out "  violation type: Short"
            puts $out "    srcs: net_a net_b"
            puts $out "    bbox = ( 0, 0 ) - ( 1, 1 ) on Layer Metal2"
            close $out
            puts "metal_route_fault: one violation added to $report"
        }
        unrouted {
            close [open $report w]
            puts "metal_route_fault: the router routes nothing and writes an empty report"
        }
        held_listed {
            metal_selftest_detailed_route {*}$args
        }
    }
}
if {[catch {source $::env(PROJECT_ROOT)/flow/common/metal_route.tcl} message]} {
    puts "metal_route_fault: stopped: $message"
    exit 1
}
puts "metal_route_fault: finished"
