# DEF from a database
# Usage: IN_ODB=design.odb OUT_DEF=design.def openroad -no_init -exit scripts/write_def.tcl

read_db $::env(IN_ODB)
write_def $::env(OUT_DEF)
puts "write_def: wrote $::env(OUT_DEF)"
