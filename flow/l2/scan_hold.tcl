# Hold padding of scan hops

# Pad each scan data pin whose hold slack stays under a margin
# The stitching by place links registers of free and gated clocks, and the write-data registers
# of the banks hang six buffers below their clock gate, about a nanosecond after the read-data
# registers under the banks that feed their scan inputs. The resizer's hold repair left such
# hops at -0.57 ns on the 2.0 strip's global routes. A scan data pin is the end of its hop
# alone, so a delay cell in front of it changes no other path. Each round adds one cell before
# each pin still under the margin, beside its register, for up to six rounds. Only registers
# whose names match the pattern are padded.
proc pad_scan_hold {margin {pattern *}} {
    set padded 0
    for {set round 1} {$round <= 6} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SCD"
                || ![string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
                continue
            }
            lappend pins $pin
        }
        if {[llength $pins] == 0} {
            break
        }
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set name "scan_hold_[incr padded]"
            set added [insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name $name -net_name "${name}_net"]
            set buffer [sta::sta_to_db_inst $added]
            if {$buffer eq "NULL"} {
                error "pad_scan_hold: $name was not added before [get_full_name $pin]"
            }
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        puts "Scan hold round $round: [llength $pins] scan data pins padded"
    }
    puts "Scan hold: $padded delay cells before scan data pins under $margin ns of hold slack"
    return $padded
}
