# Hold buffers and SLVT cells over budget

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [$block getDb]
set units [$block getDbUnitsPerMicron]

# Sum the logic cell area
set area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        lappend cells $inst
    }
}

# Add hold buffers until they hold 8% of the cell area
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $units / $units}]
set count [expr {int(ceil(0.08 * $area / (1.0 - 0.08) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer hold[expr {900000 + $index}]]
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
}
puts [format "added %d hold buffers (%.1f um2) to %.1f um2 of cells" $count [expr {$count * $buffer_area}] $area]

# Swap every third LVT or RVT cell to its SLVT twin
set swapped 0
set visited 0
foreach inst $cells {
    if {[incr visited] % 3 || [$inst isDoNotTouch]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped of [llength $cells] cells to SLVT"

write_db $::env(BROKEN)
