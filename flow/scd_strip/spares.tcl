# Strip spare cell clusters

# Cluster places in microns
# One cluster about every 300 um along the strip, in the rows between the pipeline's south
# edge and the bank row's keep-out. Each place is the centre of the 50 um window nearest its
# step's centre (y = 200 um) that had 40% to 90% of its sites free, a free run of at least
# 20 um and five or more clk scan flops within 100 um in the 1.0 database, so that the
# cluster sits beside logic with room for its flop.
set spare_places {
    spare_0   125 225
    spare_1   425 275
    spare_2   775 275
    spare_3   975 175
    spare_4  1325 275
    spare_5  1625 325
    spare_6  1975 225
    spare_7  2175 225
    spare_8  2525 225
    spare_9  2825 375
    spare_10 3175 225
    spare_11 3475 125
    spare_12 3675 175
    spare_13 3975 175
    spare_14 4175 225
}

# Add the clusters
foreach {name x y} $spare_places {
    add_spare_cluster $name $x $y
}
