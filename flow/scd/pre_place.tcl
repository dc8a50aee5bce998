# Top steps before global placement

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Thin out the rows under the sun tables
# The tables cover the north band's west end on Metal1 to Metal4, so the 12 rows between their
# pins and strip 0 carry all their pin wires. The placer had filled those rows to about 80%
# with the sequencer, loader, register file, memory test and tag FIFO, and global routing
# overflowed there (26,800 overflow units). A soft partial blockage caps the placer's density
# in them at 40%; the legalizer ignores a soft one, so repair buffers still fit.
lassign [plan::strip_origin $block 0] strip_x strip_y
lassign [plan::master_size $block $plan::strip_master] strip_width strip_height
set table_west 1e12
set table_east 0
set table_south 1e12
foreach name [plan::instances_of $block $plan::sram_master] {
    set box [[$block findInst $name] getBBox]
    set table_west [expr {min($table_west, [$box xMin])}]
    set table_east [expr {max($table_east, [$box xMax])}]
    set table_south [expr {min($table_south, [$box yMin])}]
}
set box [list $table_west [expr {round(($strip_y + $strip_height + $plan::halo_y) * $dbu)}] \
    [expr {$table_east + round($plan::halo_x * $dbu)}] [expr {$table_south - round($plan::halo_y * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$box]
$blockage setSoft
$blockage setMaxDensity 40
puts "Partial blockage at 40% over [lmap value $box {expr {$value / double($dbu)}}]"

# Keep repair off the hand-off nets
# They run only across a channel, which has no rows, so repair put their buffers in the north
# band and their wires crossed strip 0 (68 buffers at placement, and global routing then
# overflowed over the strip). Unbuffered, a hand-off net is the 30 um channel wire.
set hand_off 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set strips_only 1
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] ne $plan::strip_master} {
            set strips_only 0
            break
        }
    }
    if {$strips_only} {
        $net setDoNotTouch 1
        incr hand_off
    }
}
puts "Kept repair off $hand_off hand-off nets"
