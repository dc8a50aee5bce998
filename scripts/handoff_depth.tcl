# Hand-off depth between neighbouring strips

# Set the limits and inputs
set depth_limit 4
set strip_odb $::env(STRIP_ODB)
set top_odb $::env(TOP_ODB)
set strip_rtl $::env(STRIP_RTL)
foreach file [list $strip_odb $top_odb $strip_rtl] {
    if {![file exists $file]} {
        puts "FAIL: hand-off depth: no input $file"
        exit 1
    }
}

# Read the cell library
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}

# List the hand-off ports of the strip RTL
# A synthesized netlist serves too, where the RTL sizes its ports by a parameter: its port
# lines carry the widths as numbers and no wire keyword.
set ports {}
set stream [open $strip_rtl]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(h[ns]_\w+)} $line -> direction high low name]} {
        if {$high eq ""} {
            lappend ports [list $direction $name]
            continue
        }
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend ports [list $direction "$name\[$bit\]"]
        }
    }
}
close $stream
if {[llength $ports] == 0} {
    puts "FAIL: hand-off depth: no hn_ or hs_ port in $strip_rtl"
    exit 1
}
puts "== hand-off depth: [llength $ports] hand-off port bits in $strip_rtl"

# Sort a master into register, buffer, logic, passive or block
# A passive cell, such as an antenna diode, loads a net but passes nothing on.
proc kind {master} {
    global kinds
    set name [$master getName]
    if {[info exists kinds($name)]} {
        return $kinds($name)
    }
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
        set kinds($name) block
    } elseif {[llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
        set kinds($name) passive
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kinds($name) buffer
    } else {
        set kinds($name) logic
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                set kinds($name) register
            }
        }
    }
    return $kinds($name)
}

# Name the output terminals of an instance
proc outputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

# Read both databases
puts "== hand-off depth: reading $strip_odb"
set strip_db [odb::dbDatabase_create]
odb::read_db $strip_db $strip_odb
set strip_block [[$strip_db getChip] getBlock]
puts "== hand-off depth: reading $top_odb"
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $top_odb
set top_block [[$top_db getChip] getBlock]

# Count the strip's own output stages
# An output stage is a register that drives the port through buffers alone.
set problems {}
array set stages {}
foreach port $ports {
    lassign $port direction name
    set bterm [$strip_block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "strip port $name is missing or unconnected"
        continue
    }
    if {$direction ne "output"} continue
    set net [$bterm getNet]
    set stage unknown
    for {set step 0} {$step < 32} {incr step} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            set stage "[llength $drivers] drivers on [$net getName]"
            break
        }
        set inst [[lindex $drivers 0] getInst]
        set cell_kind [kind [$inst getMaster]]
        if {$cell_kind eq "register"} {
            set stage 1
            break
        }
        if {$cell_kind ne "buffer"} {
            set stage 0
            break
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    if {![string is integer $stage]} {
        lappend problems "strip output $name: $stage"
        continue
    }
    set stages(out,$name) $stage
}

# Count the strip's own input stages
# An input stage is one where every load behind buffers is the data pin of a register.
foreach port $ports {
    lassign $port direction name
    if {$direction ne "input"} continue
    set bterm [$strip_block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set registered 0
    set unregistered 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell_kind [kind [$inst getMaster]]
            if {$cell_kind eq "passive"} {
                continue
            } elseif {$cell_kind eq "buffer"} {
                foreach output [outputs $inst] {
                    lappend nets [$output getNet]
                }
            } elseif {$cell_kind eq "register" && [[$iterm getMTerm] getName] eq "D"} {
                incr registered
            } else {
                incr unregistered
            }
        }
    }
    if {$registered == 0 && $unregistered == 0} {
        lappend problems "strip input $name drives nothing"
        continue
    }
    set stages(in,$name) [expr {$unregistered == 0 ? 1 : 0}]
}
set out_counts {}
set in_counts {}
foreach key [array names stages out,*] { lappend out_counts $stages($key) }
foreach key [array names stages in,*] { lappend in_counts $stages($key) }
puts "== hand-off depth: strip output stages [lsort -unique $out_counts] on [llength $out_counts] bits, input stages [lsort -unique $in_counts] on [llength $in_counts] bits"

# Find the strips in the top
set strips {}
foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq [$strip_block getName]} {
        lappend strips [$inst getName]
    }
}
set strips [lsort -dictionary $strips]
if {[llength $strips] < 2} {
    puts "FAIL: hand-off depth: [llength $strips] strip instances in $top_odb"
    exit 1
}
puts "== hand-off depth: strips $strips"

# Trace every hand-off output through the top
# Buffers and logic add no stage, a register passes from its data pin to its outputs and adds one.
set worst 0
set paths 0
set dropped 0
array set reached {}
foreach strip $strips {
    set inst [$top_block findInst $strip]
    foreach port $ports {
        lassign $port direction name
        if {$direction ne "output" || ![info exists stages(out,$name)]} continue
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            incr dropped
            continue
        }
        set front [list [list [$iterm getNet] 0]]
        set ends {}
        set seen {}
        while {[llength $front] > 0} {
            lassign [lindex $front 0] net top_stages
            set front [lrange $front 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                set cell_kind [kind [$load_inst getMaster]]
                set pin [[$load getMTerm] getName]
                if {$cell_kind eq "passive"} {
                    continue
                } elseif {$cell_kind eq "block"} {
                    lappend ends [list [$load_inst getName] $pin $top_stages]
                } elseif {$cell_kind eq "register"} {
                    if {$pin ne "D"} continue
                    foreach output [outputs $load_inst] {
                        lappend front [list [$output getNet] [expr {$top_stages + 1}]]
                    }
                } else {
                    foreach output [outputs $load_inst] {
                        lappend front [list [$output getNet] $top_stages]
                    }
                }
            }
        }
        if {[llength $ends] == 0} {
            incr dropped
            continue
        }
        foreach end $ends {
            lassign $end end_strip end_pin top_stages
            if {![info exists stages(in,$end_pin)]} {
                lappend problems "$strip/$name reaches $end_strip/$end_pin, which is no hand-off input"
                continue
            }

            # Expect the neighbour's matching input: south output to the next strip's north input
            set position [lsearch -exact $strips $strip]
            set step [expr {[string match hs_* $name] ? 1 : -1}]
            set expected_strip [lindex $strips [expr {$position + $step}]]
            set expected_pin [string map {hs_ hn_ hn_ hs_ _out _in} $name]
            if {$end_strip ne $expected_strip || $end_pin ne $expected_pin} {
                lappend problems "$strip/$name reaches $end_strip/$end_pin, not $expected_strip/$expected_pin"
            }
            set depth [expr {$stages(out,$name) + $top_stages + $stages(in,$end_pin)}]
            set reached($end_strip/$end_pin) $depth
            incr paths
            if {$depth > $worst} {
                set worst $depth
                set worst_path "$strip/$name to $end_strip/$end_pin: $stages(out,$name) + $top_stages + $stages(in,$end_pin)"
            }
            if {$depth > $depth_limit} {
                lappend problems "$strip/$name to $end_strip/$end_pin takes $depth cycles"
            }
        }
    }
}

# Check that every inner strip input is reached
# The end strips' outer inputs are tied in the top, so only inputs with a driving strip count.
set tied 0
foreach strip $strips {
    set inst [$top_block findInst $strip]
    foreach port $ports {
        lassign $port direction name
        if {$direction ne "input"} continue
        if {[info exists reached($strip/$name)]} continue
        set position [lsearch -exact $strips $strip]
        set outer [expr {([string match hn_* $name] && $position == 0) || ([string match hs_* $name] && $position == [llength $strips] - 1)}]
        if {$outer} {
            incr tied
        } else {
            lappend problems "$strip/$name is reached by no neighbour's hand-off output"
        }
    }
}
puts "== hand-off depth: $paths paths traced, $dropped end-strip outputs unconnected, $tied end-strip inputs tied"

# Give the verdict
foreach problem [lrange $problems 0 19] {
    puts "   $problem"
}
if {[llength $problems] > 0 || $paths == 0} {
    puts "FAIL: hand-off depth: [llength $problems] problems, worst [expr {$paths ? "$worst cycles ($worst_path)" : "none traced"}], limit $depth_limit"
    exit 1
}
puts "PASS: hand-off depth: worst $worst cycles ($worst_path), limit $depth_limit, $paths paths"
