# Strip power grid

source [file join [file dirname [info script]] plan.tcl]

# Connect cells and banks to the two supplies
# The banks' array supply VDDARRAY! runs at the core supply, so it joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps run north to south at a fixed pitch and offset and are the strip's supply
# pins; the top lays its TopMetal2 straps over them at the same pitch and offset. Offsets
# count from the core's lower left corner.
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 79.8
set top_strap_offset 20.0
set top_strap_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -spacing $top_strap_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank grid
# Metal5 straps run east to west over each bank, across its upright Metal4 VDD!, VDDARRAY!
# and VSS! pins, and join the TopMetal1 straps above.
set bank_strap_width 2.0
set bank_strap_pitch 20.0
set bank_strap_offset 5.0
set bank_strap_spacing [expr {$bank_strap_pitch / 2 - $bank_strap_width}]
define_pdn_grid -name banks -macro -cells $plan::bank_master -grid_over_boundary \
    -voltage_domains CORE -halo [list $plan::halo $plan::halo $plan::halo $plan::halo]
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch \
    -offset $bank_strap_offset -spacing $bank_strap_spacing
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
