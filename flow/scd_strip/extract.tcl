# Strip wire extraction for the ECO

# Extract the routed database
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extracted $::env(EXTRACT_ODB) to $::env(EXTRACT_SPEF)"
