# Hold-buffer area and SLVT share

set database $::env(DATABASE)
set hold_limit 7.0
set slvt_limit 32.0
set failures 0

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "cells: $database"

# Count the logic cells
# Taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER) and the
# macros are left out of both figures. A hold buffer is a buffer or delay cell
# whose instance name begins with hold, as the repair's hold step names them.
set cells 0
set area 0.0
set slvt 0
set holds 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        incr holds
        set hold_area [expr {$hold_area + $cell_area}]
        dict incr hold_masters [$master getName]
    }
}
if {!$cells} {
    puts "cells: FAIL $database holds no logic cells"
    exit 1
}

# Judge both shares
# Hold buffers must stay under their limit, SLVT may reach its own.
set hold_share [expr {100.0 * $hold_area / $area}]
set hold_detail [join [lmap {name count} $hold_masters {list $count $name}] ", "]
set verdict [expr {$hold_share < $hold_limit ? "pass" : "FAIL"}]
puts [format "cells: %-4s hold-buffer area %.2f%%, limit under %.0f%%, %.1f of %.1f um2 in %d buffers (%s)" \
          $verdict $hold_share $hold_limit $hold_area $area $holds $hold_detail]
if {$verdict eq "FAIL"} {
    incr failures
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
puts [format "cells: %-4s SLVT share %.2f%%, limit %.0f%%, %d of %d cells" $verdict $slvt_share $slvt_limit $slvt $cells]
if {$verdict eq "FAIL"} {
    incr failures
}

if {$failures} {
    puts "cells: FAIL, $failures missed"
    exit 1
}
puts "cells: PASS"
