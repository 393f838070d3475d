# Abstract read back

set design pfe
set width 348.354
set height 274.320

# Read the technology and the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "handoff: FAIL $::env(LEF) has no macro $design"
    exit 1
}

# Compare the size with the die
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_width [expr {[$master getWidth] / double($dbu)}]
set lef_height [expr {[$master getHeight] / double($dbu)}]
if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
    puts "handoff: FAIL $design is $lef_width by $lef_height um, the die $width by $height um"
    exit 1
}

# Check that every port of the netlist has a pin with a shape
set missing {}
set ports [open $::env(PORTS)]
set count 0
while {[gets $ports line] >= 0} {
    set name [lindex $line 1]
    incr count
    set terminal [$master findMTerm $name]
    if {$terminal eq "NULL" || [llength [$terminal getMPins]] == 0} {
        lappend missing $name
    }
}
close $ports
if {[llength $missing]} {
    puts "handoff: FAIL $::env(LEF) lacks [llength $missing] of $count pins: [lrange $missing 0 9]"
    exit 1
}
puts "handoff: $::env(LEF) has $design, $lef_width by $lef_height um, with all $count pins"
