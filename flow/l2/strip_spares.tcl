# Release 2.0 strip spare clusters, placed with the design

# Add each 1.1 cluster as unscanned, unclocked cells first
# The clusters and their contents are 1.1's (flow/scd_strip/spares.tcl), but they go in before
# global placement: the flop takes the strip's clock port, so that the tree builder clocks it
# like any other register, and its scan enable, so that the stitching puts it in a chain by
# its place. The cells are held at their places through placement.
set ::block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/eco_cells.tcl

# Add a cluster of spare cells near a point, before the tree and the chains exist
proc add_spare_cluster {name x_um y_um} {
    set flop [eco_cells::add_cell sg13g2_sdfrbpq_1 ${name}_flop $x_um $y_um "spare flop"]
    set gates {}
    foreach {master suffix} {sg13g2_inv_2 inv sg13g2_buf_2 buf sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_mux2_1 mux2} {
        lappend gates [eco_cells::add_cell $master ${name}_$suffix $x_um $y_um "spare gate"]
    }
    set low_gates [eco_cells::add_tie sg13g2_tielo ${name}_tielo_0 $x_um $y_um]
    set low_mux [eco_cells::add_tie sg13g2_tielo ${name}_tielo_1 $x_um $y_um]
    set high [eco_cells::add_tie sg13g2_tiehi ${name}_tiehi $x_um $y_um]

    # Tie the inputs as 1.1 does
    lassign $gates inv buf nand2 nor2 mux2
    eco_cells::tie $inv A $low_gates
    eco_cells::tie $buf A $low_gates
    eco_cells::tie $nand2 A $low_gates
    eco_cells::tie $nand2 B $low_gates
    eco_cells::tie $nor2 A $low_gates
    eco_cells::tie $nor2 B $low_mux
    eco_cells::tie $mux2 A0 $low_mux
    eco_cells::tie $mux2 A1 $low_mux
    eco_cells::tie $mux2 S $low_mux
    eco_cells::tie $flop D $low_mux
    eco_cells::tie $flop RESET_B $high

    # Clock the flop from the port and enable its scan
    [$flop findITerm CLK] connect [[$::block findBTerm $eco_cells::clock_port] getNet]
    [$flop findITerm SCE] connect [[$::block findBTerm scan_en] getNet]

    # Hold the cluster in place and keep the gates and ties as they are
    set ties [lmap tie {tielo_0 tielo_1 tiehi} {$::block findInst ${name}_$tie}]
    foreach inst [concat [list $flop] $gates $ties] {
        $inst setPlacementStatus FIRM
    }
    foreach inst [concat $gates $ties] {
        $inst setDoNotTouch 1
    }
}

# Add the 1.1 clusters at their places
source $::env(PROJECT_ROOT)/flow/scd_strip/spares.tcl
puts "strip_spares: [llength $eco_cells::added] cells in [expr {[llength $spare_places] / 3}] clusters"
