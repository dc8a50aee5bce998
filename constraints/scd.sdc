# Top level constraints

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

# Register-file clock
# The chip divides aclk from clk with rising edges aligned, so aclk is a generated clock on its
# own port: half the rate of clk in function, and the tester's rate in shift.
set aclk_divide 2
if {$mode eq "shift"} {
    set aclk_divide 1
}
create_generated_clock -name aclk -source [get_ports clk] -divide_by $aclk_divide [get_ports aclk]

# Test clock
create_clock -name tck -period 100.0 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off in the functional modes
# The memory test runs every clock at its functional rate, so mbist holds the same controls.
if {$mode in {func mbist}} {
    # Keep the scan muxes on their functional inputs, since scan_en is 0 outside shift.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {flow func mbist}} {
    # Let the clock gates follow their enables and the resets pass their synchronizers, since test_mode is 0 outside test and never changes within a mode.
    set_case_analysis 0 [get_ports test_mode]
}

# Shift the chains
# Shift holds no case on scan_en, so that its switch between shift and capture is timed at every
# scan flop's select and every clock gate's test enable against its port budget below.
if {$mode eq "shift"} {
    # Open every clock gate and hand the resets to the tester, as shift needs.
    set_case_analysis 1 [get_ports test_mode]
}

# Limit transitions
# The kit's Liberty allows 2.5 ns, which let repair leave the scan enable's 2,500 um run to the
# east column on one buffer (2.58 ns slew, 1.35 ns of wire). Hold every net to 0.8 ns, as in
# the strip.
set_max_transition 0.8 [current_design]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budget every port from the mean clock arrival
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]
set tck_outside [at_mean_arrival tck]

# Pixel input
set_input_delay -max 3.3 {*}$clk_outside [get_ports {in_valid in_sol in_eol in_data in_tag}]
set_input_delay -min 0.0 {*}$clk_outside [get_ports {in_valid in_sol in_eol in_data in_tag}]

# Class output
set_output_delay -max 3.8 {*}$clk_outside [get_ports {out_valid out_sol out_eol out_data out_tag}]
set_output_delay -min 0.0 {*}$clk_outside [get_ports {out_valid out_sol out_eol out_data out_tag}]

# Register file
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set_input_delay -max 7.5 {*}$aclk_outside $axi_inputs
set_input_delay -min 0.0 {*}$aclk_outside $axi_inputs
set_output_delay -max 7.5 {*}$aclk_outside $axi_outputs
set_output_delay -min 0.0 {*}$aclk_outside $axi_outputs

# Test access
set_input_delay -max 40.0 {*}$tck_outside [get_ports {tms tdi}]
set_input_delay -min 0.0 {*}$tck_outside [get_ports {tms tdi}]
set_output_delay -max 40.0 {*}$tck_outside [get_ports tdo]
set_output_delay -min 0.0 {*}$tck_outside [get_ports tdo]

# Scan
# Chains 0 to 34 run on clk and chain 35 on aclk. The tester gets a quarter of the chain's
# clock period on each side, 10 ns at the shift rate.
set scan_share 0.25
set scan_delay [expr {$scan_share * $clock_period}]
set aclk_scan_delay [expr {$scan_share * $aclk_divide * $clock_period}]
set clk_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_chains "scan_in\[$chain\]"
}
set_input_delay -max $scan_delay {*}$clk_outside [get_ports [concat scan_en test_mode $clk_chains]]
set_input_delay -min 0.0 {*}$clk_outside [get_ports [concat scan_en test_mode $clk_chains]]
set_input_delay -max $aclk_scan_delay {*}$aclk_outside [get_ports {scan_in[35]}]
set_input_delay -min 0.0 {*}$aclk_outside [get_ports {scan_in[35]}]
set_output_delay -max $scan_delay {*}$clk_outside [get_ports [string map {scan_in scan_out} $clk_chains]]
set_output_delay -min 0.0 {*}$clk_outside [get_ports [string map {scan_in scan_out} $clk_chains]]
set_output_delay -max $aclk_scan_delay {*}$aclk_outside [get_ports {scan_out[35]}]
set_output_delay -min 0.0 {*}$aclk_outside [get_ports {scan_out[35]}]

# Asynchronous resets
# Each reset is asserted at once and released through its own synchronizer, so its port gets a
# bound of one period of its domain and no hold check.
set aclk_period [expr {$aclk_divide * $clock_period}]
set tck_period 100.0
# Bound rst_n to one clk period, since its release is synchronized on clk.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
# Drop the hold check of rst_n, since its assertion is asynchronous.
set_false_path -hold -from [get_ports rst_n]
# Bound aresetn to one aclk period, since its release is synchronized on aclk.
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn]
# Drop the hold check of aresetn, since its assertion is asynchronous.
set_false_path -hold -from [get_ports aresetn]
# Bound trst_n to one tck period, since its release is synchronized on tck.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# Drop the hold check of trst_n, since its assertion is asynchronous.
set_false_path -hold -from [get_ports trst_n]

# Test clock crossings
# The memory-test request and done cross between tck and clk through two-flop synchronizers,
# and the result words are copied only once the synchronized done has risen.
# Bound the tck to clk crossings to one clk period, so the synchronizer keeps its settling time.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks tck] -to [get_clocks clk]
# Drop hold on the tck to clk crossings, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Bound the clk to tck crossings to one clk period, so the copied result settles within a clk cycle.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk] -to [get_clocks tck]
# Drop hold on the clk to tck crossings, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
