# Move one SRAM onto its neighbour

read_db $::env(DATABASE)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set victim [lindex $macros 0]
set target [[lindex $macros 1] getBBox]
$victim setPlacementStatus PLACED
$victim setLocation [$target xMin] [$target yMin]
puts "moved [$victim getName] onto [[lindex $macros 1] getName]"
write_db $::env(BROKEN)
