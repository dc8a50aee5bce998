# Strip wire extraction for each corner

# Read the final strip
read_db $::env(EXTRACT_ODB)

# Extract the wires once
# The top's extraction also sets the cut layers' resistance to 20 ohm a via, but OpenRCX
# writes the same SPEF with or without it, so that step is left out here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Write each corner's wires
# As in the top's extraction, the wire capacitance is taken 1.12 times at the slow corner and
# 0.88 times at the fast. Each factor scales the extracted values, not the previous corner's.
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(EXTRACT_DIR)/scd_strip_$corner.spef
    puts "Wrote $::env(EXTRACT_DIR)/scd_strip_$corner.spef"
}
