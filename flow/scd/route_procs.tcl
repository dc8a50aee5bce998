# Procedures of the top's routing stages on the routed database
# Sourced by the antenna stage (flow/scd/route_antennas.tcl) and the closing round
# (flow/scd/close.tcl), which both route a few nets again with the detailed router.

# Clear the wires of the nets on pins that a try before this one left without access
# The router's incremental route on the top has stopped with DRT-1231 (a pin without access
# point) on nets that the repair did not touch (runs/top-eco-05 to top-eco-07). The stage runs
# again with the named pin's net cleared as well (flow/scd/drt_retry.sh), so the router routes
# it afresh.
proc clear_listed_nets {} {
    set block [ord::get_db_block]
    foreach name [regexp -all -inline {\S+} $::env(DRT_CLEAR_PINS)] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for the listed pin $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no net on the listed pin $name"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "Cleared the wires of [$net getName] on $name, which a try before this one left without access"
        }
    }
}
if {![info exists ::env(DRT_CLEAR_PINS)]} {
    set ::env(DRT_CLEAR_PINS) ""
}

# Clear the wires of the nets with a non-default rule, the clock trunk's, so that the router
# routes each of them whole
# On runs/top-eco-08's first pass the router, routing the repaired nets, also changed the
# trunk nets clk, clk_root and clk_trunk, which it had not been asked to route, and left each
# open (sign-off's routing and LVS checks: clk in two pieces at clk_root_buffer/A, clk_trunk in
# four); its own check counted no violation. The ECO's full route, which routes them whole,
# left them connected on the sign-off of runs/top-eco-07.
proc clear_rule_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend names [$net getName]
        }
    }
    puts "Cleared the wires of [llength $names] nets with a non-default rule: [join $names {, }]"
}
