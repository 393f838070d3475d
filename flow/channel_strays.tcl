# Channel A registers after placement repair

read_db $::env(DATABASE)
source [file join [file dirname [info script]] columns.tcl]

# Find the registers of the three channel units that stand outside the channel
# The region is released after global placement, and the legalizer of the
# repair can push a register over the channel's edge: one parity register stood
# 0.9 um into the gap between two macro tiers of the odd column.
set channel_west [lindex $channel_wests 0]
set west_nm [expr {round($channel_west * $dbu)}]
set east_nm [expr {round(($channel_west + $channel_width) * $dbu)}]
set strays {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        continue
    }
    if {![string match u_parity.* $name] && ![string match {g_slot\[[01]\].u_slot.*} $name]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $west_nm || [$box xMax] > $east_nm} {
        lappend strays $inst
    }
}
puts "channel strays: [llength $strays] registers of the channel units outside [format %.2f $channel_west] to [format %.2f [expr {$channel_west + $channel_width}]] um"

# Move each stray inside the channel and legalize it alone
# Every other cell is locked, so nothing else moves. A stray tries places
# farther into the channel until the legalizer keeps it inside.
foreach inst $strays {
    set locked {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set inside 0
    for {set step 0} {$step < 8 && !$inside} {incr step} {
        set inset [expr {round((0.5 + 2.0 * $step) * $dbu)}]
        if {$x + $width > $east_nm} {
            set target [expr {$east_nm - $width - $inset}]
        } else {
            set target [expr {$west_nm + $inset}]
        }
        $inst setLocation $target $y
        $inst setPlacementStatus PLACED
        detailed_placement
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= $west_nm && [$box xMax] <= $east_nm}]
    }
    foreach other $locked {
        $other setPlacementStatus PLACED
    }
    lassign [$inst getLocation] new_x new_y
    puts [format "channel strays: %s from %.3f %.3f to %.3f %.3f" [$inst getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
    if {!$inside} {
        error "channel strays: [$inst getName] stays outside channel A"
    }
}
check_placement
write_db $::env(DATABASE)
