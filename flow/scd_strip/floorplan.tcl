# Strip scan flops

# Swap every flop for its scan twin
# Run it before the power grid exists, since scan_replace stops with a crash once it does.
scan_replace

# Tie the scan enables to the scan_en port
set block [ord::get_db_block]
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
