# Placement, macro and supply checks on a placed database

read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

# Check legal placement of the standard cells
if {[catch {check_placement -verbose} message]} {
    puts "check: FAIL placement: $message"
    incr failures
} else {
    puts "check: pass placement"
}

# Check that every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
puts "check: [expr {$unplaced ? "FAIL" : "pass"}] unplaced instances: $unplaced"
if {$unplaced} {
    incr failures
}

# Check that every macro lies inside the core, on the manufacturing grid, and apart
set core [$block getCoreArea]
set grid [[[$block getDb] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    if {!$inside || !$on_grid} {
        puts "check: macro [$inst getName] inside $inside on grid $on_grid"
        incr bad_macros
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr bad_macros
        }
    }
}
puts "check: [expr {$bad_macros ? "FAIL" : "pass"}] macros: [llength $macros] placed, $bad_macros illegal"
if {$bad_macros} {
    incr failures
}

# Check that every supply pin is on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
        }
    }
}
puts "check: [expr {$loose ? "FAIL" : "pass"}] supply pins off their nets: $loose"
if {$loose} {
    incr failures
}

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check: FAIL grid $net: $message"
        incr failures
    } else {
        puts "check: pass grid $net"
    }
}

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all placement checks passed"
