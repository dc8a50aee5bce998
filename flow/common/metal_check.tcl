# Timing reports of a metal-only patch

# Report the worst paths through each pin of the changed nets, with slews and loads
# A net's name holds its hierarchy's slashes, which the timer reads as levels, so its pins are
# found through the database instead (sta_pin in flow/common/eco_steps.tcl).
proc metal_report_nets {list_file} {
    set in [open $list_file]
    set names [split [string trim [read $in]] "\n"]
    close $in
    foreach name $names {
        set net [$::block findNet $name]
        puts "metal_report_nets: $name"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match "*tie*" [[$inst getMaster] getName]] || [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [sta_pin $inst [[$iterm getMTerm] getName]]
            report_checks -through $pin -path_delay max -fields {slew cap} -digits 3
            report_checks -through $pin -path_delay min -fields {slew cap} -digits 3
        }
    }
    report_check_types -max_slew -max_capacitance -violators -digits 3
}
