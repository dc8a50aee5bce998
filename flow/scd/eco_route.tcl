# Top closing ECO: detailed route and antenna repair, one session a try

# Read the edited top
# The detailed router may stop when it reads the edited database: on wires that it cannot
# read (DRT-1010) or on a pin without access beside new cells (DRT-1231). A second try in the
# same session then kept thousands of shorts, so each try is a session of its own. A session
# that wants another writes 5_4_next (after clearing the named nets, or after an antenna
# repair) and stops.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_edited.odb 5_4_edited.sdc
set block [ord::get_db_block]

# Route the changed nets
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[catch {tee -variable log [list detailed_route {*}$arguments]} message]} {
    # Clear the wires of the nets that the router named
    set names {}
    foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $log] {
        lappend names $name
    }
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "Error: detailed routing stopped on pin $pin, which has no net"
            exit 1
        }
        # A macro's pins are cleared together, since the router finds them one a session; on
        # a cell, the pin's own net first and then the others
        if {![[$inst getMaster] isBlock] && [[$iterm getNet] getWire] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
        } else {
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] in {SIGNAL CLOCK}} {
                    lappend names [[$other getNet] getName]
                }
            }
        }
    }
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    if {$count == 0} {
        puts "Error: detailed routing stopped with nothing left to clear: $message"
        exit 1
    }
    puts "Cleared the wires of $count nets that the router named; routing again"
    orfs_write_db $::env(RESULTS_DIR)/5_4_edited.odb
    set stream [open $::env(RESULTS_DIR)/5_4_next w]
    puts $stream "route again: $count nets cleared"
    close $stream
    exit 3
}

# Repair antennas, three rounds at most
# Each round puts diodes on the nets that break the rule and routes them in a new session.
set rounds_file $::env(RESULTS_DIR)/5_4_antenna_rounds
set rounds [expr {[file exists $rounds_file] ? [string trim [read [open $rounds_file]]] : 0}]
set violations [check_antennas]
puts "Antenna check after $rounds repair rounds: $violations nets over the rule"
if {$violations > 0 && $rounds < 3} {
    repair_antennas
    check_placement -verbose
    global_connect
    set stream [open $rounds_file w]
    puts $stream [expr {$rounds + 1}]
    close $stream
    orfs_write_db $::env(RESULTS_DIR)/5_4_edited.odb
    set stream [open $::env(RESULTS_DIR)/5_4_next w]
    puts $stream "route again: antenna round [expr {$rounds + 1}]"
    close $stream
    exit 4
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# Fill the rows again and write the routed top
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
