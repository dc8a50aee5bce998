# Strip global routing reserve

# Keep 40% of Metal3 in reserve instead of the floorplan's 50%
# The row copy's horizontal gcells ran one to three tracks over on Metal3 at 50% in the second
# strip pass, and global routing did not clear them in three rounds. The other layers keep the
# reserve that the floorplan stored in the database.
set_global_routing_layer_adjustment Metal3 0.40
