# Release 2.0 top power grid

# Build the 1.0 grid definitions
source $::env(PROJECT_ROOT)/flow/scd/pdn.tcl

# Feed the top's own rails from one more strap of each supply per strap pitch
# In release 1.2 the top's worst current density, 88.3% of the bar, was a VDD Metal1 rail of
# the north band's own logic beside its strap. A rail carries the current of its own row's
# cells to the nearest strap of its supply, which in 1.0 lay a whole pitch (79.8 um) apart. One
# more TopMetal1 strap of each supply, a quarter pitch east of each 1.0 strap, leaves at most
# three eighths of a pitch of rail on either side of a strap, against half a pitch, so a
# rail's current at its strap falls to about three quarters. The core grid leaves the strips
# out, so their grid, the TopMetal2 straps over them and the taps stay 1.0's.
set extra_offset [expr {$strap_pitch / 4}]
foreach net {VDD VSS} offset [list $vdd_offset $vss_offset] {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $strip_strap_width \
        -pitch $strap_pitch -offset [expr {$offset + $extra_offset}]
}
puts [format "Extra core straps: TopMetal1, %.2f um east of each 1.0 strap" $extra_offset]
