# Routing of a metal-only patch's changed nets

# The router lays untouched neighbours and clock nets again when it routes a database, so this
# session reads the patched design from its DEF, holds every routed net as special wiring with
# its own shapes, routes only the changed nets on the layers the patch may use and writes the
# result as a DEF. A session read from the database stops in the router with held nets; one
# read from the DEF does not.

# Read the patched design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}

# The database's DEF writer gives a soft placement blockage with a density as "+ SOFT + PARTIAL
# 40.0", which its reader refuses; the routing session reads a copy with the density alone,
# since placement blockages do not bear on routing.
set def_copy [file rootname $::env(METAL_OUT)]_input.def
set in [open $::env(METAL_DEF)]
set out [open $def_copy w]
while {[gets $in line] >= 0} {
    puts $out [regsub {\+ SOFT \+ PARTIAL} $line "+ PARTIAL"]
}
close $in
close $out
read_def $def_copy
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/metal_eco.tcl

# Read the changed nets
set in [open $::env(METAL_CHANGED)]
set changed [split [string trim [read $in]] "\n"]
close $in
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "metal_route: changed net $name is missing or still has wires"
    }
}

# Hold every other routed net
set patches [metal_def_patches $def_copy]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    if {[metal_hold_net $net $patches]} {
        lappend held $net
    }
}
puts "metal_route: held [llength $held] routed nets as special wiring, [dict size $patches] with patches"

# Route the changed nets on the patch's layers
set top_layer $::env(METAL_TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer
global_route -verbose
file delete -force $::env(REPORTS_DIR)/eco2_route_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -verbose 1

# Stop on any violation the router left, or on a missing report
# The router writes the report, empty when it leaves no violation.
if {![file exists $::env(REPORTS_DIR)/eco2_route_drc.rpt]} {
    error "metal_route: the router wrote no violation report"
}
set violations 0
set in [open $::env(REPORTS_DIR)/eco2_route_drc.rpt]
foreach line [split [read $in] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
        incr violations
    }
}
close $in
if {$violations > 0} {
    error "metal_route: the router left $violations violations"
}

# Check that each changed net is routed and write the routes
# The router drops the held nets' own wires from this session's database, so only the DEF's
# entries of the changed nets are taken into the patched database (metal_splice_routes).
foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "metal_route: changed net $name has no wires"
    }
}
puts "metal_route: routed [llength $changed] changed nets up to $top_layer with no violation"
write_def $::env(METAL_OUT)
