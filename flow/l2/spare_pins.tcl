# Spare cell output pins

# List the open output pins of the spare gates
# A cluster's gates leave their outputs open for a later metal-only ECO, which reaches such a
# pin from Metal2 through a Via1. Tie cells and the flop drive nets already, and so does a gate
# that a patch has taken.
proc spare_output_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_.*_(inv|buf|nand2|nor2|mux2)$} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Hold Metal2 and Via1 off each spare output pin
# The router may otherwise lay a Metal2 wire over the pin, the cluster's own tie nets among
# them, which a later patch with the routing held cannot move. Each pin's Metal1 box gets a
# routing obstruction on Via1 and Metal2 of its own size, so that the gate's input pins beside
# it stay reachable for the tie nets.
proc block_spare_outputs {block} {
    set tech [[$block getDataBase] getTech]
    set count 0
    foreach iterm [spare_output_pins $block] {
        set box [$iterm getBBox]
        foreach layer {Via1 Metal2} {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        incr count
    }
    puts "block_spare_outputs: Via1 and Metal2 held off $count spare output pins"
    return $count
}
