# Constraints of one mode, as written SDC

# Read the routed level at the typical corner with its extracted wires
# The committed constraints pick their mode from SIGNOFF_MODE and count the port budgets from
# the mean clock arrival of the built tree, so each mode is read in a session of its own on the
# final database and written back out as plain SDC.
set design $::env(VIEW_DESIGN)
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints and write them out
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
puts "Wrote $out_dir/${design}_$mode.sdc"
