# Strip partition constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The flow runs with scan_en free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Main clock
set clock_period 8.333
if {$mode eq "shift"} {
    set clock_period 40.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off in the functional modes
if {$mode in {func mbist}} {
    # Keep the scan muxes on their functional inputs, since scan_en is 0 outside shift.
    set_case_analysis 0 [get_ports scan_en]
}

# Give the banks to the memory test
if {$mode eq "mbist"} {
    # Time the arbiter with the memory test owning all four banks, as it does for a whole test.
    set_case_analysis 1 [get_ports bist_en]
}

# Shift the chains
if {$mode eq "shift"} {
    # Select the scan inputs of every scan flop for shift.
    set_case_analysis 1 [get_ports scan_en]
}

# Limit transitions
# The kit's Liberty allows 2.5 ns, which lets repair leave long nets on small drivers. Hold
# every net to 0.8 ns instead.
set_max_transition 0.8 [current_design]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budget every port from the mean clock arrival
# Registers in the top or in the neighbouring strip launch and capture every strip port. Give
# the outside 35% of the period, enough for a register and the run down the west column or
# across the channel, and keep 65% for the strip's own wiring to its first or last register.
set outside [at_mean_arrival clk]
set outside_share 0.35
set port_delay [expr {$outside_share * $clock_period}]

# Reset and position
set_input_delay -max $port_delay {*}$outside [get_ports {rst_n strip_id}]
set_input_delay -min 0.0 {*}$outside [get_ports {rst_n strip_id}]

# Pixel lane in
set_input_delay -max $port_delay {*}$outside [get_ports {px_valid px_sol px_eol px_row px_data}]
set_input_delay -min 0.0 {*}$outside [get_ports {px_valid px_sol px_eol px_row px_data}]

# Class lane out
set_output_delay -max $port_delay {*}$outside [get_ports {cl_valid cl_sol cl_eol cl_data}]
set_output_delay -min 0.0 {*}$outside [get_ports {cl_valid cl_sol cl_eol cl_data}]

# Sun geometry and sweep control
set_input_delay -max $port_delay {*}$outside [get_ports {sun_vec sun_start sun_sweep sun_base}]
set_input_delay -min 0.0 {*}$outside [get_ports {sun_vec sun_start sun_sweep sun_base}]

# DEM loader writes
set_input_delay -max $port_delay {*}$outside [get_ports {dem_valid dem_slot dem_col dem_data}]
set_input_delay -min 0.0 {*}$outside [get_ports {dem_valid dem_slot dem_col dem_data}]
set_output_delay -max $port_delay {*}$outside [get_ports dem_ready]
set_output_delay -min 0.0 {*}$outside [get_ports dem_ready]

# Thresholds
set_input_delay -max $port_delay {*}$outside [get_ports cfg_thresh]
set_input_delay -min 0.0 {*}$outside [get_ports cfg_thresh]

# Memory test
set_input_delay -max $port_delay {*}$outside [get_ports {bist_en bist_we bist_re bist_addr bist_data bist_check bist_expect bist_clear}]
set_input_delay -min 0.0 {*}$outside [get_ports {bist_en bist_we bist_re bist_addr bist_data bist_check bist_expect bist_clear}]
set_output_delay -max $port_delay {*}$outside [get_ports bist_fail]
set_output_delay -min 0.0 {*}$outside [get_ports bist_fail]

# Hand-off with the north neighbour
set_input_delay -max $port_delay {*}$outside [get_ports {hn_max_in hn_valid_in}]
set_input_delay -min 0.0 {*}$outside [get_ports {hn_max_in hn_valid_in}]
set_output_delay -max $port_delay {*}$outside [get_ports {hn_max_out hn_valid_out}]
set_output_delay -min 0.0 {*}$outside [get_ports {hn_max_out hn_valid_out}]

# Hand-off with the south neighbour
set_input_delay -max $port_delay {*}$outside [get_ports {hs_max_in hs_valid_in}]
set_input_delay -min 0.0 {*}$outside [get_ports {hs_max_in hs_valid_in}]
set_output_delay -max $port_delay {*}$outside [get_ports {hs_max_out hs_valid_out}]
set_output_delay -min 0.0 {*}$outside [get_ports {hs_max_out hs_valid_out}]

# Scan and test control
set_input_delay -max $port_delay {*}$outside [get_ports {scan_en scan_in*}]
set_input_delay -min 0.0 {*}$outside [get_ports {scan_en scan_in*}]
set_output_delay -max $port_delay {*}$outside [get_ports scan_out]
set_output_delay -min 0.0 {*}$outside [get_ports scan_out]
