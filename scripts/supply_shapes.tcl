# Supply shapes for the current-density check

# Read the database
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
    puts "FAIL: no database $odb_file"
    exit 1
}
puts "== supply shapes: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes_file $::env(SHAPES_FILE)
set out [open $shapes_file w]
puts $out "# kind net layer_or_pair cut cuts xlo ylo xhi yhi (um)"

# Write one box in microns
proc box_um {box} {
    global dbu
    return [format "%.4f %.4f %.4f %.4f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Walk the special wiring of every supply net
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    set name [$net getName]
    set wires 0
    set vias 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "wire $name [[$box getTechLayer] getName] - 0 [box_um $box]"
                incr wires
                continue
            }

            # Count the cuts and name the layers of a via
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            # The via's own metal is grid wire too, since the current files put nodes on it.
            set cuts 0
            set cut_layer ""
            set metal_layers {}
            lassign [$box getViaXY] via_x via_y
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                    continue
                }
                if {[$layer getName] ni $metal_layers} {
                    lappend metal_layers [$layer getName]
                }
                puts $out [format "wire %s %s - 0 %.4f %.4f %.4f %.4f" $name [$layer getName] \
                    [expr {double([$part xMin] + $via_x) / $dbu}] [expr {double([$part yMin] + $via_y) / $dbu}] \
                    [expr {double([$part xMax] + $via_x) / $dbu}] [expr {double([$part yMax] + $via_y) / $dbu}]]
            }
            if {$cuts == 0 || [llength $metal_layers] != 2} {
                puts "FAIL: via [$via getName] of $name has $cuts cuts and layers $metal_layers"
                exit 1
            }
            set ordered [lsort -command {apply {{a b} {
                set tech [[ord::get_db] getTech]
                expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}
            }}} $metal_layers]
            puts $out "via $name [join $ordered >] $cut_layer $cuts [box_um $box]"
            incr vias
        }
    }

    # Write the supply pins of the instances
    # The current files also hold segments inside cell and macro pins. A macro's pin shapes are
    # written one by one, so that the pins of a hardened partition can be judged as its grid.
    set pins 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        puts $out "pin $name - [$master getName] 0 [box_um [$iterm getBBox]]"
        incr pins
        if {![$master isBlock]} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            puts $out "macro $name [$layer getName] [$master getName] 0 [box_um $rect]"
        }
    }
    puts "== supply shapes: $name $wires wires, $vias vias, $pins instance pins"
}
close $out

# Stop on a database with no supply
if {$supply_nets == 0} {
    puts "FAIL: no supply net in $odb_file"
    exit 1
}
puts "== supply shapes: wrote $shapes_file"
