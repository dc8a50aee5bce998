# Strip region release

# Drop the placement regions once global placement has grouped their cells
# The legalizer treats a region as a fence, and the buffers that repair adds later belong to
# no group, so it could not place those that land inside one.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    puts "Releasing region [$region getName]"
    odb::dbRegion_destroy $region
}

# Set the pin cells once the units have their places
source [file join [file dirname [info script]] pin_cells.tcl]
