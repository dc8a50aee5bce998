# Hand-off netlists and extracted wires

set design $::env(VIEW_DESIGN)
set out_dir $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rename nets that share a name with an instance
# Verilog keeps nets and instances in one name space, so simulators refuse such a netlist. The
# SPEF below is written after the rename, so the netlists and the SPEF name every net alike.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name "${name}_net"
        while {[$block findNet $new_name] ne "NULL"} {
            append new_name _
        }
        $net rename $new_name
        incr renamed
    }
}
puts "Renamed $renamed nets that had the name of an instance"

# Write the netlists without and with supply pins
write_verilog $out_dir/$design.v
puts "Wrote $out_dir/$design.v"
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
puts "Wrote $out_dir/${design}_pg.v"

# Extract the wires of each corner
# Sign-off's corners: the kit's RCX rules with the cut resistances of its technology LEF (20 ohm
# a via up to Via4, where the platform's LEF gives 2), and the wire capacitance taken 1.12 times
# at the slow corner and 0.88 times at the fast. Each factor scales the one extraction.
foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $out_dir/${design}_$corner.spef
    puts "Wrote $out_dir/${design}_$corner.spef"
}
