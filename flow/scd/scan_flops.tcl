# Top scan flops

set block [ord::get_db_block]

# Hold the TAP's flops out of the swap
# The TAP is the access to test, so its tck flops stay off the chains and keep their plain
# masters; their test is the TAP simulation.
set unscanned [lmap cell [all_registers -clock tck -cells] {sta::sta_to_db_inst $cell}]
foreach inst $unscanned {
    $inst setDoNotTouch 1
}

# Swap every flop for its scan twin
# Run it before the power grid exists, since scan_replace stops with a crash once it does.
# The strips are macros and keep their own chains.
scan_replace

# Free the tck flops again for repair
foreach inst $unscanned {
    $inst setDoNotTouch 0
}
puts "Kept [llength $unscanned] tck flops off scan"

# Tie the scan enables to the scan_en port
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
puts "Scan flops: $scan_flops, enables on [$scan_enable getName]"
