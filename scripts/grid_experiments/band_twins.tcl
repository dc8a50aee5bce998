# Grid experiment: release 2.0's twin straps over the north band (flow/l2/top_band_straps.tcl)
# drawn on a copy of a 1.x top database, for the drop analysis only (runs/current-density-02).
# Needs SCD_WEST_UM, SCD_SOUTH_UM and SCD_CHANNEL_UM as flow/scd/floorplan.mk sets them.
read_db $::env(IN_ODB)
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/scd/plan.tcl
# The strip's strap width and pitch, as the top's grid script reads them from the strip
set ::strip_strap_width 4.0
set ::strap_pitch 79.80000000000001
source $root/flow/l2/top_band_straps.tcl
write_db $::env(OUT_ODB)
