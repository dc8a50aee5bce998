# Netlist from a database
# Usage: IN_ODB=design.odb OUT_VERILOG=design.v openroad -no_init -exit scripts/write_netlist.tcl

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Rename nets that share a name with an instance
# Verilog keeps nets and instances in one name space, so simulators refuse such a netlist. The
# database itself is left as it was.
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
if {$renamed > 0} {
    puts "write_netlist: WARNING: renamed $renamed nets that had the name of an instance"
}

write_verilog $::env(OUT_VERILOG)
puts "write_netlist: wrote $::env(OUT_VERILOG)"
