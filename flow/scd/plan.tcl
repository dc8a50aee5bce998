# Top floorplan dimensions

namespace eval plan {
    # Bands from the flow settings
    variable west $::env(SCD_WEST_UM)
    variable south $::env(SCD_SOUTH_UM)
    variable channel $::env(SCD_CHANNEL_UM)

    # Macros
    variable strip_master scd_strip
    variable strip_count 4
    variable sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

    # Keep-outs
    # Rows stop a halo short of every macro. Half a channel upright removes the rows between
    # strips, so the channels carry only the hand-off wires; across, the halo leaves room for
    # the pin escapes at the strips' west and east edges.
    variable halo_x 9.60
    variable halo_y 15.12
    variable sram_gap 30.72

    # Return a master's width and height in microns
    proc master_size {block name} {
        set master [[$block getDataBase] findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name in the database"
        }
        set dbu [$block getDbUnitsPerMicron]
        return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    }

    # Return strip k's lower left corner; strip 0 is the northmost
    proc strip_origin {block k} {
        variable west
        variable south
        variable channel
        variable strip_master
        variable strip_count
        lassign [master_size $block $strip_master] width height
        set y [expr {$south + ($strip_count - 1 - $k) * ($height + $channel)}]
        return [list $west $y]
    }

    # Return the lower left corner of sun table i, west to east along the core's north edge
    proc sram_origin {block i} {
        variable west
        variable sram_master
        variable sram_gap
        lassign [master_size $block $sram_master] width height
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
        set core_bottom [expr {[$core yMin] / double($dbu)}]
        set core_top [expr {[$core yMax] / double($dbu)}]
        set rows [expr {floor(($core_top - $core_bottom - $height) / $row_height)}]
        lassign [master_size $block $plan::strip_master] strip_width
        set x [expr {$west + $strip_width - (2 - $i) * $width - (1 - $i) * $sram_gap}]
        return [list $x [expr {$core_bottom + $rows * $row_height}]]
    }

    # List instances of a master, sorted by name
    proc instances_of {block name} {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $name} {
                lappend found [$inst getName]
            }
        }
        return [lsort -dictionary $found]
    }
}
