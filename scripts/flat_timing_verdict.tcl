# Flat timing verdict over the corners

# Read the figures of every session
set folder [lindex $argv 0]
set corners {slow fast typ}
set missing {}
set figures {}
foreach corner $corners {
    foreach view {flat top} {
        set file [file join $folder $view-$corner.txt]
        if {![file exists $file]} {
            lappend missing "$view $corner"
            continue
        }
        set stream [open $file]
        set words [split [string trim [read $stream]]]
        close $stream
        if {[llength $words] != 24} {
            puts "FAIL: flat timing: unread figures in $file"
            exit 1
        }
        dict set figures $view $corner [dict create {*}[lrange $words 2 end]]
    }
}

# Compare the flat figures with the top's own
# Every path first, then the paths between registers, which the check judges.
puts [format "== flat timing: %-6s %-5s %10s %12s %8s %10s %12s %8s %12s %8s %12s %8s" corner view "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing "reg setup" failing "reg hold" failing]
foreach corner $corners {
    foreach view {flat top} {
        if {![dict exists $figures $view $corner]} continue
        set row [dict get $figures $view $corner]
        puts [format "== flat timing: %-6s %-5s %10.3f %12.3f %8d %10.3f %12.3f %8d %12.3f %8d %12.3f %8d" $corner $view \
            [dict get $row setup_wns] [dict get $row setup_tns] [dict get $row setup_failing] \
            [dict get $row hold_wns] [dict get $row hold_tns] [dict get $row hold_failing] \
            [dict get $row internal_setup_wns] [dict get $row internal_setup_failing] \
            [dict get $row internal_hold_wns] [dict get $row internal_hold_failing]]
    }
}

# Judge the flat figures between registers at every corner; sign-off judges the ports
set problems {}
foreach item $missing {
    lappend problems "no figures for $item"
}
foreach corner $corners {
    if {![dict exists $figures flat $corner]} continue
    set row [dict get $figures flat $corner]
    if {[dict get $row unannotated] > 0} {
        lappend problems "$corner: [dict get $row unannotated] loaded drivers without parasitics"
    }
    if {[dict get $row internal_setup_wns] < 0} {
        lappend problems "$corner: flat setup slack between registers [dict get $row internal_setup_wns] ns"
    }
    if {[dict get $row internal_hold_wns] < 0} {
        lappend problems "$corner: flat hold slack between registers [dict get $row internal_hold_wns] ns"
    }
}
foreach problem $problems {
    puts "   $problem"
}
if {[llength $problems] > 0} {
    puts "FAIL: flat timing: [llength $problems] problems"
    exit 1
}
puts "PASS: flat timing: setup and hold between registers met flat at every corner"
