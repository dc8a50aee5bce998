# Route on from the ECO's detailed route where it stopped, in a session of its own
#
# A release may stop the ECO's detailed route of the whole top after a set number of
# iterations (TOP_ECO_DRT_END_ITER), so that the stage writes its database within a working
# session: on the 1.3 top that route took 2.9 hours to come down to 68 violations, at about
# two fewer an iteration, in the west column beside strip 0 and at strip 0's north-west corner
# (runs/top-eco3-03). This stage loads that database, clears the wires of every signal and
# clock net that the route's last report names (and of the clock trunk's rule nets, as the
# antenna stage does), and routes them again with the detailed router, which keeps every other wire, as the
# antenna stage does (flow/scd/route_antennas.tcl). A route that ended with no violation is
# written through unchanged. The stage fails if violations remain.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc

source $::env(PROJECT_ROOT)/flow/scd/route_procs.tcl

# Read the nets of a router report's markers
# Returns the count of markers and the names of their signal nets. A line of the report that
# is neither a marker's type, its sources, its box nor a comment stops the stage.
proc report_markers {file} {
    set markers 0
    set names {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[string match "srcs:*" $line]} {
            foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[string match net:* $source]} {
                    lappend names [string range $source 4 end]
                }
            }
        } elseif {![string match "bbox =*" $line] && ![string match "comment:*" $line]} {
            close $in
            error "route_fix: line not understood in $file: $line"
        }
    }
    close $in
    return [list $markers [lsort -unique $names]]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
    error "route_fix: the ECO route's report $report is missing"
}
lassign [report_markers $report] markers names
puts "The ECO route's report: $markers violations on [llength $names] nets"

if {$markers > 0} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name $names {
        # The report writes bus brackets escaped (bist_addr\[1\]), as the database holds the
        # name; the name without the escapes is tried too.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "route_fix: no net $name in the database"
        }
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "Cleared the wires of $cleared nets"
    clear_listed_nets
    clear_rule_nets
    source_step_tcl PRE DETAIL_ROUTE
    set start [clock seconds]
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_fix_drc.rpt -verbose 1
    source_step_tcl POST DETAIL_ROUTE
    lassign [report_markers $::env(REPORTS_DIR)/5_2_route_fix_drc.rpt] left left_names
    puts [format "Route fix: %d violations before, %d after, %d s" $markers $left [expr {[clock seconds] - $start}]]
    if {$left > 0} {
        error "route_fix: $left violations left on [llength $left_names] nets"
    }
}
if {![design_is_routed]} {
    error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_fixed.odb
