# Metal-only ECO procedures

# Note each net's pins and each cell's place, orientation and master
proc metal_note {} {
    set ::metal_pins [dict create]
    foreach net [$::block getNets] {
        dict set ::metal_pins [$net getName] [metal_pin_set $net]
    }
    set ::metal_cells [dict create]
    foreach inst [$::block getInsts] {
        dict set ::metal_cells [$inst getName] [metal_cell_state $inst]
    }
}

proc metal_pin_set {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    return [lsort $pins]
}

proc metal_cell_state {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Make a net for a patch's new connection
proc metal_new_net {net_name} {
    if {[$::block findNet $net_name] ne "NULL"} {
        error "metal_new_net: net $net_name exists"
    }
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
    puts "metal_new_net: made net $net_name"
}

# Move a cell's pin onto a net
proc metal_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_connect: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_connect: $inst_name has no pin $pin"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal_connect: no net $net_name"
    }
    # A spare cell in use is no longer kept from the tools
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "(none)" : [$old getName]}]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts "metal_connect: $inst_name/$pin from $old_name to $net_name"
}

# List the nets whose set of pins changed, pin by pin, with their old and new pins
# A moved load leaves the pin count of its old net as it was, so counts do not serve.
proc metal_changed_nets {report} {
    set changed {}
    set out [open $report w]
    puts $out "# Nets whose set of pins changed: name, then its pins before and after"
    foreach net [$::block getNets] {
        set name [$net getName]
        set now [metal_pin_set $net]
        set before [expr {[dict exists $::metal_pins $name] ? [dict get $::metal_pins $name] : "(new net)"}]
        if {$before ne $now} {
            lappend changed $name
            puts $out "$name"
            puts $out "    before: $before"
            puts $out "    after:  $now"
        }
    }
    dict for {name before} $::metal_pins {
        if {[$::block findNet $name] eq "NULL"} {
            error "metal_changed_nets: net $name was removed"
        }
    }
    close $out
    puts "metal_changed_nets: [llength $changed] nets changed, listed in $report"
    return $changed
}

# Check that no cell was added, removed, moved, turned or resized
proc metal_check_cells {} {
    set faults 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::metal_cells $name]} {
            puts "metal_check_cells: $name was added"
            incr faults
        } elseif {[dict get $::metal_cells $name] ne [metal_cell_state $inst]} {
            puts "metal_check_cells: $name changed from [dict get $::metal_cells $name] to [metal_cell_state $inst]"
            incr faults
        }
    }
    if {[llength [$::block getInsts]] != [dict size $::metal_cells]} {
        puts "metal_check_cells: [dict size $::metal_cells] cells before, [llength [$::block getInsts]] now"
        incr faults
    }
    if {$faults > 0} {
        error "metal_check_cells: $faults cells differ"
    }
    puts "metal_check_cells: all [dict size $::metal_cells] cells in place, at their size"
}

# Clear the wires of the named nets
proc metal_clear_wires {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "metal_clear_wires: cleared [llength $names] nets"
}

# Read the patch rectangles of every routed net from a DEF
# The wire path iterator leaves out RECT patches, which are metal all the same.
proc metal_def_patches {def} {
    set patches [dict create]
    set rect {(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+| MASK \d+| STYLE \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
    dict for {net text} [metal_def_net_texts $def] {
        foreach line [split $text "\n"] {
            if {[regexp $rect $line -> layer x y dx1 dy1 dx2 dy2]} {
                dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    return $patches
}

# Hold a routed net as special wiring with the same shapes, so that the router keeps off it
proc metal_hold_net {net patches} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set tech [[$::block getDataBase] getTech]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    set key [string map {\\ ""} [$net getName]]
    if {[dict exists $patches $key]} {
        foreach patch [dict get $patches $key] {
            lassign $patch layer x1 y1 x2 y2
            if {[$tech findLayer $layer] eq "NULL"} {
                error "metal_hold_net: [$net getName] has a patch on unknown layer $layer"
            }
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        }
    }
    $net setSpecial
    return 1
}

# Give a held net back its own wires only
proc metal_release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

# Give the named nets the wires that a DEF holds for them
# The routing session's own database lost the held nets' wires, so only the changed nets'
# wires are taken from its DEF, into the patched database, statement by statement as the DEF
# reader would lay them.
proc metal_splice_routes {def names} {
    set tech [[$::block getDataBase] getTech]
    set texts [metal_def_net_texts $def $names]
    foreach name $names {
        set net [$::block findNet $name]
        set key [string map {\\ ""} $name]
        if {![dict exists $texts $key]} {
            error "metal_splice_routes: $def has no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            error "metal_splice_routes: $name has wires already"
        }
        set text [dict get $texts $key]
        set start [string first "+ ROUTED " $text]
        if {$start < 0} {
            error "metal_splice_routes: $name is not routed in $def"
        }
        set text [string range $text [expr {$start + 9}] end]
        set text [string trimright [string trim $text] " ;"]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach statement [split [regsub -all {\s+NEW\s+} $text "\x01"] "\x01"] {
            metal_encode_statement $encoder $tech $name [string trim $statement]
        }
        $encoder end
    }
    puts "metal_splice_routes: took the wires of [llength $names] nets from $def"
}

# Read the NETS entries of a DEF, of every net or of the named ones
# The DEF escapes a name's brackets, which the database's names hold as they are written in
# the netlist, so names are compared and kept with their backslashes taken out.
proc metal_def_net_texts {def {names *}} {
    set texts [dict create]
    set in [open $def]
    set in_nets 0
    set net ""
    while {[gets $in line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
            continue
        }
        if {!$in_nets} {
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> escaped]} {
            set net [string map {\\ ""} $escaped]
            if {$names ne "*" && [lsearch -exact [string map {\\ ""} $names] $net] < 0} {
                set net ""
            }
        }
        if {$net ne ""} {
            dict append texts $net "$line\n"
        }
    }
    close $in
    return $texts
}

# Lay one routing statement: a layer, then points, a via or a patch rectangle
proc metal_encode_statement {encoder tech net statement} {
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $statement]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
        error "metal_encode_statement: $net has an unknown layer in: $statement"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set index 1
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$token eq "RECT"} {
            # A patch: RECT ( dx1 dy1 dx2 dy2 ) from the last point
            lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
            incr index 7
        } elseif {$token eq "("} {
            # A point, ( x y ) or ( x y extension ), where * repeats the last coordinate
            set close [lsearch -start $index -exact $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
            if {[lindex $values 0] ne "*"} {
                set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
                set y [lindex $values 1]
            }
            if {[llength $values] == 3} {
                # Three numbers take the overload with an extension, as the DEF reader does
                $encoder addPoint $x $y [lindex $values 2]
            } else {
                $encoder addPoint $x $y
            }
            set index [expr {$close + 1}]
        } else {
            # A via at the last point
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$::block findVia $token]
                if {$via eq "NULL"} {
                    error "metal_encode_statement: $net has an unknown word $token in: $statement"
                }
                $encoder addVia $via
            }
            incr index
        }
    }
}

# Check the patch, clear the changed nets' wires and write the patched database and DEF
proc metal_write_patch {} {
    set changed [metal_changed_nets $::env(REPORTS_DIR)/eco2_changed_nets.txt]
    metal_check_cells
    metal_clear_wires $changed
    set out [open $::env(RESULTS_DIR)/5_1_eco2_changed.txt w]
    puts $out [join $changed "\n"]
    close $out
    orfs_write_db $::env(RESULTS_DIR)/5_1_eco2_patched.odb
    write_def $::env(RESULTS_DIR)/5_1_eco2_patched.def
}

# Take the changed nets' wires from the routing session's DEF and write the spliced DEF
proc metal_take_routes {} {
    set in [open $::env(RESULTS_DIR)/5_1_eco2_changed.txt]
    set changed [split [string trim [read $in]] "\n"]
    close $in
    metal_splice_routes $::env(RESULTS_DIR)/5_2_eco2_routes.def $changed
    write_def $::env(RESULTS_DIR)/5_3_eco2_spliced.def
}
