# Placement gate

# Count a check's findings and stop the flow on any
proc gate_check {name count detail} {
    if {$count > 0} {
        puts "Gate $name: FAIL, $count found"
        puts $detail
        return 1
    }
    puts "Gate $name: pass"
    return 0
}
set gate_failures 0

# Stop on unconstrained endpoints, unclocked registers and missing port delays
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
set setup_report [string trim [utl::redirectStringEnd]]
set setup_lines [llength [regexp -all -inline {\n} $setup_report]]
if {$setup_report ne ""} {
    incr setup_lines
}
incr gate_failures [gate_check check_setup $setup_lines $setup_report]

# Stop on a constraint that matches nothing
# Read the project's constraints again and catch every name that the timer could not find.
utl::redirectStringBegin
read_sdc $::env(GATE_SDC)
set sdc_report [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_report]
incr gate_failures [gate_check sdc_names [llength $unmatched] [join $unmatched "\n"]]

# Stop on an illegal macro
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend illegal "$name is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
incr gate_failures [gate_check macros [llength $illegal] [join $illegal "\n"]]

# Stop on an unconnected supply pin or grid
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
incr gate_failures [gate_check supply_pins [llength $floating] [join [lrange $floating 0 19] "\n"]]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set grid_failed [catch {check_power_grid -net [$net getName]} grid_message]
        incr gate_failures [gate_check "grid [$net getName]" $grid_failed $grid_message]
    }
}

if {$gate_failures} {
    error "placement gate: $gate_failures checks failed"
}
