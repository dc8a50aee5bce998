# Net names apart from instance names

# Rename every net that shares an instance's name
# The branch balance after the tree names each delay cell's output net after the cell, and
# Verilog allows no net and instance of one name in a module.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "Renamed $renamed nets that shared an instance's name"
write_db $::env(TOP_ODB)
