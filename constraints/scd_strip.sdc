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
# Shift holds no case on scan_en, so that its switch between shift and capture is timed at every
# scan flop's select and every clock gate's test enable against its port budget below.

# Limit transitions
# The kit's Liberty allows 2.5 ns, which lets repair leave long nets on small drivers. Hold
# every net to 0.8 ns instead.
set_max_transition 0.8 [current_design]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budget every port from the mean clock arrival
# Registers in the top or in the neighbouring strip launch and capture every strip port. The
# strip keeps the inside share of the period for its wire to or from its first or last
# register, and the top gets the rest. A hand-off crosses two strips and the channel, so its two
# inside shares and the channel's wire must fit the period less the setup uncertainty.
set outside [at_mean_arrival clk]
proc port_budget {direction inside_share ports} {
    upvar outside outside clock_period clock_period
    set delay [expr {(1.0 - $inside_share) * $clock_period}]
    set_${direction}_delay -max $delay {*}$outside [get_ports $ports]
    set_${direction}_delay -min 0.0 {*}$outside [get_ports $ports]
}

# Reset and position
port_budget input 0.40 {rst_n strip_id}

# Pixel lane in
port_budget input 0.40 {px_valid px_sol px_eol px_row px_data}

# Class lane out
port_budget output 0.30 {cl_valid cl_sol cl_eol cl_data}

# Sun geometry and sweep control
port_budget input 0.40 {sun_vec sun_start sun_sweep sun_base}

# DEM loader writes
# The ready's register stands at its pin, since the loader's write-data selection behind it
# takes most of the period in the top.
port_budget input 0.40 {dem_valid dem_slot dem_col dem_data}
port_budget output 0.15 dem_ready

# Thresholds
port_budget input 0.40 cfg_thresh

# Memory test
port_budget input 0.40 {bist_en bist_we bist_re bist_addr bist_data bist_check bist_expect bist_clear}
port_budget output 0.30 bist_fail

# Hand-off with the north neighbour
port_budget input 0.24 {hn_max_in hn_valid_in}
port_budget output 0.24 {hn_max_out hn_valid_out}

# Hand-off with the south neighbour
port_budget input 0.24 {hs_max_in hs_valid_in}
port_budget output 0.24 {hs_max_out hs_valid_out}

# Scan and test control
port_budget input 0.40 {scan_en scan_in*}
port_budget output 0.30 scan_out

# Give scan_en the whole period in the flow's own mode
# scan_en is held at 0 in the functional modes and switches only around a shift at 40 ns, so no
# sign-off mode times it at 8.3 ns. With the clock gates taken ahead of their registers, the
# input share set every scan-enable pin against the shift's own tree.
if {$mode eq "flow"} {
    set_input_delay -max 0.0 {*}$outside [get_ports scan_en]
}
