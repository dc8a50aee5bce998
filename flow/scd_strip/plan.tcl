# Strip floorplan dimensions

namespace eval plan {
    # Bank row
    # The four banks stand in one row along the core's north edge, pins facing south to the
    # logic. A keep-out of halo around each bank has no rows, so the pin escapes and the
    # channels between banks stay free of cells.
    variable bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
    variable halo 12.0
    variable gap [expr {2 * $halo}]
    variable west_offset [expr {2 * $halo}]

    # Units held beyond the bank row's east end
    variable east_units {u_horizon u_classify}

    # Row copy's block at the west end: its east edge and its north edge in microns
    # The row copy holds about 332,000 um2 of cells; the block gives it 53% of its area.
    variable copy_units {u_illum/u_copy}
    variable copy_east 2150.0
    variable copy_north 300.0

    # Find the bank row's west and east ends and a bank's size in microns
    proc bank_row {block} {
        variable bank_master
        variable gap
        variable west_offset
        set master [[$block getDataBase] findMaster $bank_master]
        set dbu [$block getDbUnitsPerMicron]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set west [expr {[[$block getCoreArea] xMin] / double($dbu) + $west_offset}]
        set east [expr {$west + 4 * $width + 3 * $gap}]
        return [list $west $east $width $height]
    }
}
