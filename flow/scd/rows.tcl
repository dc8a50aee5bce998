# Top rows

source [file join [file dirname [info script]] plan.tcl]

# Remove rows under and around the macros
cut_rows -halo_width_x $plan::halo_x -halo_width_y $plan::halo_y -row_min_width 10
