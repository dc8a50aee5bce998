# Strip rows

source [file join [file dirname [info script]] plan.tcl]

# Remove rows under and around the banks
cut_rows -halo_width_x $plan::halo -halo_width_y $plan::halo -row_min_width 10
