# Strip scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
puts "Stitching $flop_count scan flops into $chains chains"

# Deal the flops into bands of equal count from south to north
# Each chain runs east along the lower half of its band and back west along the upper
# half, so that it starts and ends near its pins on the west edge.
set flops [lsort -integer -index 2 $flops]
set band_size [expr {int(ceil($flop_count / double($chains)))}]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set half [expr {[llength $band] / 2}]
    set eastward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set westward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend ordered [lmap flop [concat $eastward $westward] {lindex $flop 0}]
}

# Keep synchronizer first stages off chain ends
# A chain that ends on a first stage would carry a foreign signal straight to scan_out.
set first_stage_pattern {*meta_q*}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $ordered $chain]
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match $first_stage_pattern [[lindex $members $last] getName]]} {
        incr last -1
    }
    set moved [lindex $members $last]
    set members [lreplace $members $last $last]
    lappend members $moved
    lset ordered $chain $members
}

# Find or make the net on a flop's Q
proc output_net {block inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# Move an output port onto a new driver's net
# Drop the old driver, a tie cell in the RTL, once nothing else hangs on its net.
proc move_output_port {block bterm net} {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} {
        return
    }
    set sinks [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        return
    }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                incr used
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $old
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $ordered $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }
    move_output_port $block [$block findBTerm "scan_out\[$chain\]"] $previous
    set first [[lindex $members 0] getName]
    set last [[lindex $members end] getName]
    puts "Chain $chain: [llength $members] flops, $first to $last"
    puts $report "chain $chain length [llength $members] first $first last $last"
}
close $report
