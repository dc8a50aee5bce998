# West column crossings by unit
# Counts the nets that cross a latitude with a pin in the top's west column, each followed through
# its repeaters to the units at both ends, to judge a placement before its global route
# (runs/top-l2-02). Environment: DB (placed or clock-tree database), LATITUDE (um), and
# COLUMN_EAST (um, the west column's east edge; strip 0's west edge by default).
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latitude [expr {round($::env(LATITUDE) * $dbu)}]
if {[info exists ::env(COLUMN_EAST)]} {
    set column_east [expr {round($::env(COLUMN_EAST) * $dbu)}]
} else {
    set column_east ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "scd_strip"} {
            set west [[$inst getBBox] xMin]
            if {$column_east eq "" || $west < $column_east} {
                set column_east $west
            }
        }
    }
    if {$column_east eq ""} {
        error "column_crossings: no strip in $::env(DB)"
    }
}

# Return whether an instance is a repeater that placement or repair added
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Return the units at the ends of a net, through repeaters, upstream or downstream
proc net_ends {net direction visited} {
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        if {($direction eq "up") != $output} {
            continue
        }
        if {[is_repeater $inst] && [llength $visited] < 30} {
            set next ""
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] ni {POWER GROUND}} {
                    set next $other_net
                }
            }
            if {$next ne "" && [lsearch -exact $visited [$next getName]] < 0} {
                lappend units {*}[net_ends $next $direction [concat $visited [list [$next getName]]]]
                continue
            }
        }
        if {[[$inst getMaster] isBlock]} {
            lappend units [$inst getName]
        } else {
            set unit [lindex [split [$inst getName] /] 0]
            if {![string match u_* $unit]} {
                set unit "top"
            }
            lappend units $unit
        }
    }
    foreach bterm [$net getBTerms] {
        lappend units "port [regsub {\[.*} [$bterm getName] {}]"
    }
    return $units
}

# Count the crossing nets by their ends
set counts [dict create]
set total 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set north 0
    set south 0
    set in_column 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {$y > $latitude} {
            set north 1
        } else {
            set south 1
        }
        if {$x < $column_east} {
            set in_column 1
        }
    }
    if {!($north && $south && $in_column)} {
        continue
    }
    incr total
    set drivers [lsort -unique [net_ends $net up [list [$net getName]]]]
    set loads [lsort -unique [net_ends $net down [list [$net getName]]]]
    set shown [join [lrange $loads 0 3] ", "]
    if {[llength $loads] > 4} {
        append shown ", ..."
    }
    dict incr counts "[join $drivers {, }] to $shown"
}

# Report the largest groups first
puts [format "column_crossings: %d nets cross y = %s um with a pin west of x = %.2f um" \
    $total $::env(LATITUDE) [expr {$column_east / double($dbu)}]]
foreach {ends count} [lsort -stride 2 -integer -index 1 -decreasing $counts] {
    puts [format "%5d  %s" $count $ends]
}
