# Strip static IR drop with the banks' power replaced

# Read the database
# The instance powers come from the sign-off power run's instance table, and the banks' own
# figures from the bench's access counts, because that run gives a bank its A_CLK energy only
# in the product of the enable duties.
set net_name $::env(NET)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(STRIP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "== bank ir $net_name: reading $::env(STRIP_ODB)"

# Read the sign-off's instance powers
set table [open $::env(INSTANCE_POWER)]
gets $table header
if {[lindex [split $header \t] 5] ne "total_w"} {
    puts "FAIL: $::env(INSTANCE_POWER) is no instance power table"
    exit 1
}
set watts [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table

# Replace the banks' power
dict for {bank power} $::env(BANK_WATTS) {
    if {![dict exists $watts $bank]} {
        puts "FAIL: no bank instance $bank"
        exit 1
    }
    puts [format "== bank ir %s: %s %.4g W (sign-off %.4g W)" $net_name $bank $power [dict get $watts $bank]]
    dict set watts $bank $power
}

# Take the layer resistances from the kit's technology LEF, as sign-off does
set lef [open $::env(TECH_LEF)]
set layer ""
set resistances 0
while {[gets $lef line] >= 0} {
    # Layer blocks start at the margin; indented LAYER lines belong to via definitions
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {[regexp {^END\s} $line]} { set layer "" }
    set words [regexp -inline -all {\S+} $line]
    if {$layer eq "" || [lindex $words 0] ne "RESISTANCE" || [$tech findLayer $layer] eq "NULL"} continue
    [$tech findLayer $layer] setResistance [lindex $words end-1]
    incr resistances
    puts "== bank ir: $layer [lindex $words end-1] ohm"
}
close $lef
if {$resistances == 0} {
    puts "FAIL: no layer resistance in $::env(TECH_LEF)"
    exit 1
}

# Set the rail voltages and every instance's power
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage 1.2 }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set placed 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} continue
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr placed
}
# Stop on an instance that the database lacks
if {$placed != [dict size $watts]} {
    puts "FAIL: [expr {[dict size $watts] - $placed}] instances of the power table are not in the database"
    exit 1
}
puts [format "== bank ir %s: %d instances, %.4f mW" $net_name $placed [expr {$total * 1e3}]]

# Feed the rail over its own pins, which the strip has on TopMetal1 alone
foreach port [[$block findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                puts "FAIL: $net_name pin on [[$box getTechLayer] getName]"
                exit 1
            }
        }
    }
}
analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv
