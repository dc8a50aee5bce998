# Netlist from a database
# Usage: IN_ODB=design.odb OUT_VERILOG=design.v openroad -no_init -exit scripts/write_netlist.tcl

read_db $::env(IN_ODB)
write_verilog $::env(OUT_VERILOG)
puts "write_netlist: wrote $::env(OUT_VERILOG)"
