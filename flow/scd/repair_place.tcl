# Top setup repair after placement

# Repair setup on placement wires before legalization
# Pins reach their first registers across long wires in the columns and the north band, and
# the tree comes later, so setup is repaired here with placement estimates; hold waits for the
# tree.
repair_timing_helper -setup -skip_last_gasp
