# Top spare cell clusters

# Cluster places in microns
# Several clusters in the north band and in the west and east columns, where the top's logic
# stands; the south band holds no rows. Each place is the centre of the 50 um window nearest a
# point of its band or column that had 40% to 90% of its sites free, a free run of at least
# 20 um and five or more clk scan flops within 100 um in the 1.0 database. The north band's
# clusters stay west of the sun tables, whose strip of rows beneath them is a placement
# blockage, and skip the band's empty middle.
set spare_places {
    spare_north_0  275 2775
    spare_north_1  675 2725
    spare_north_2 1125 2775
    spare_north_3 2275 2825
    spare_north_4 2675 2775
    spare_north_5 2925 2825
    spare_west_0    75  325
    spare_west_1    75  825
    spare_west_2    75 1375
    spare_west_3    75 2075
    spare_west_4    25 2575
    spare_east_0  4625  225
    spare_east_1  4625  725
    spare_east_2  4625 1425
    spare_east_3  4625 1675
    spare_east_4  4625 2075
}

# Add the clusters
foreach {name x y} $spare_places {
    add_spare_cluster $name $x $y
}
