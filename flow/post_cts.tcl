# After clock tree synthesis

set flow_dir [file dirname [info script]]
source [file join $flow_dir skew_schedule.tcl]
source [file join $flow_dir clock_arrival.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORNERS) slow fast

# Find the pins of the tree nets of clk_core that no clock gate drives
# Each tap is a pin of such a net (the buffer's output or one of its loads),
# with its own arrival at the slow corner and its box. Taken whole, a net
# counted its driver's arrival for the far end of wires of up to 170 um, and
# the buffer stood at the edge of the net's box, away from its wires: slot
# 1's SRAM pins came out 30 and 57 ps late. The root buffer's net stays
# untouched, because a branch there would slow every register.
set root [$block findInst u_mux_core.u_mux]
proc tree_depth {inst root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$inst eq $root} {
            return $depth
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
    return 0
}
set taps {}
set tap_nets 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [tree_depth $inst $root] < 2} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    incr tap_nets
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set time [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clk_core $slow]
        if {$time ne ""} {
            lappend taps [list $net $time [$iterm getBBox]]
        }
    }
}
puts "post cts: [llength $taps] pins on $tap_nets ungated tree nets of clk_core to hang scheduled pins on"

# Pick the tap that brings the pins nearest the target, among the taps
# whose arrival lies between two bounds
# The new wire to the buffer is taken to add 0.25 ps a micrometre, and a near
# net wins over a far one that is as good. A reach above 0 leaves out nets
# farther than that many micrometres.
proc pick_tap {taps target stage x y dbu earliest latest {reach 0}} {
    set best {}
    foreach tap $taps {
        lassign $tap net time box
        if {$time <= $earliest || $time >= $latest} {
            continue
        }
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [expr {double($dx + $dy) / $dbu}]
        if {$reach > 0 && $distance > $reach} {
            continue
        }
        set cost [expr {abs($time + $stage + 0.25 * $distance - $target) + 0.1 * $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $distance $net $time $box]
        }
    }
    return $best
}

# Point of a tap's box nearest to the pins, in micrometres
proc tap_point {box x y dbu} {
    set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    return [list [expr {double($near_x) / $dbu}] [expr {double($near_y) / $dbu}]]
}

# Name of an instance that insert_buffer returned
proc buffer_name {buffer} {
    if {[catch {$buffer getName} name]} {
        set name [get_full_name $buffer]
    }
    return $name
}

# Size a buffer so that the mean arrival at its pins comes nearest the
# target, and return the remaining error
# An SRAM clock pin is a 25 fF load, so the sizes reach BUFx24.
set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc size_buffer {inst pins target sizes corner} {
    $inst setDoNotTouch 0
    set size [lsearch $sizes [[$inst getMaster] getName]]
    set tried {}
    while 1 {
        estimate_parasitics -placement
        set error [expr {[mean_arrival $pins clk_core $corner] - $target}]
        dict set tried $size $error
        set next [expr {$error > 0 ? $size + 1 : $size - 1}]
        if {abs($error) < 3 || $next < 0 || $next >= [llength $sizes] || [dict exists $tried $next]} {
            break
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
        set size $next
    }
    set best [lindex [lsort -real -index 1 [lmap {key value} $tried {list $key [expr {abs($value)}]}]] 0 0]
    if {$best != $size} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $best]]
        estimate_parasitics -placement
    }
    $inst setDoNotTouch 1
    return [dict get $tried $best]
}

# Hang clock pins on a tree net through one new buffer beside a pin of that net
# The buffer stands beside the tap pin, so that
# the wire to the pins hangs on the buffer's output: beside the pins, it hung on
# the tree net, and in one run eight SRAM buffers up to 92 um from their tap
# nets made the branches below those nets 30 to 40 ps late (skew 61.5 ps,
# runs/route-13.rst).
# While the error exceeds 6 ps, the buffer's input moves to a net that is
# earlier or later than the last one, as the error asks.
proc hang_pins {name iterms taps target stage location sizes corner reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $location x y
    set earliest -1e9
    set latest 1e9
    set best {}
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        set tap [pick_tap $taps $target $stage [expr {$x * $dbu}] [expr {$y * $dbu}] $dbu $earliest $latest $reach]
        if {![llength $tap] && $reach > 0} {
            set tap [pick_tap $taps $target $stage [expr {$x * $dbu}] [expr {$y * $dbu}] $dbu $earliest $latest]
        }
        if {![llength $tap]} {
            break
        }
        lassign $tap cost distance net time box
        set near [tap_point $box [expr {$x * $dbu}] [expr {$y * $dbu}] $dbu]
        if {!$attempt} {
            foreach iterm $iterms {
                $iterm connect $net
            }
            set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            set buffer [insert_buffer -buffer_cell [lindex $sizes 5] -load_pins $pins \
                            -buffer_name $name -net_name $name -location $near]
            set inst [[ord::get_db_block] findInst [buffer_name $buffer]]
        } else {
            $inst setDoNotTouch 0
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $net
            $inst setLocation {*}[lmap value $near {expr {round($value * $dbu)}}]
        }
        set error [size_buffer $inst $pins $target $sizes $corner]
        if {![llength $best] || abs($error) < abs([lindex $best 0])} {
            set best [list $error $net $distance $time [[$inst getMaster] getName] $near]
        }
        if {abs($error) <= 6} {
            break
        }
        if {$error > 0} {
            set latest $time
        } else {
            set earliest $time
        }
    }

    # Go back to the best tap and size
    # Taps on one net differ in place, so the place is compared too.
    lassign $best error net distance time size near
    set place [lmap value $near {expr {round($value * $dbu)}}]
    if {[[$inst findITerm A] getNet] ne $net || [[$inst getMaster] getName] ne $size || [$inst getLocation] ne $place} {
        $inst setDoNotTouch 0
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
        $inst setLocation {*}$place
        $inst swapMaster [[ord::get_db] findMaster $size]
        $inst setDoNotTouch 1
        estimate_parasitics -placement
    }
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    return [list $inst $error $net $distance [expr {$target + $error - $time - 0.25 * $distance}]]
}

# Mean arrival of the registers
set core_pins [register_clock_pins clk_core]
set core_mean [mean_arrival $core_pins clk_core $slow]
puts [format "post cts: clk_core mean arrival %.1f ps at %s over %d registers" $core_mean $slow [llength $core_pins]]

# Gather clock pins into clusters of at most 25 um across
proc pin_clusters {iterms dbu} {
    set clusters {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set index 0
        set found -1
        foreach cluster $clusters {
            lassign $cluster cx cy members
            if {abs($cx - $x) + abs($cy - $y) < 25} {
                set found $index
                break
            }
            incr index
        }
        if {$found < 0} {
            lappend clusters [list $x $y [list $iterm]]
        } else {
            lassign [lindex $clusters $found] cx cy members
            set count [llength $members]
            lappend members $iterm
            set cx [expr {($cx * $count + $x) / ($count + 1)}]
            set cy [expr {($cy * $count + $y) / ($count + 1)}]
            lset clusters $found [list $cx $cy $members]
        }
    }
    return $clusters
}

# Hang each scheduled group at its offset
# Each SRAM clock pin gets a buffer of its own beside the macro, and each
# cluster of loop flops one buffer at its centre. A loop cluster takes a tree
# net within 20 um where one fits, since its buffer stands on the tree net and
# drives the whole cluster: a net 78 um away left 23 loop flops at the end of
# a long wire, with a clock slew of 87 ps at TT once a delay buffer had joined
# it (sign-off allows 60).
set schedule_buffers {}
dict for {group settings} $::skew_detached {
    set schedule [dict get $skew_schedule $group]
    set target [expr {$core_mean + [dict get $schedule offset]}]
    set iterms [lmap entry $settings {lindex $entry 0}]
    if {$group eq "sram_clock"} {
        set clusters [lmap iterm $iterms {
            set box [$iterm getBBox]
            list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [list $iterm]
        }]
    } else {
        set clusters [pin_clusters $iterms $dbu]
    }
    set index 0
    set stage 40.0
    set reach [expr {$group eq "sram_clock" ? 0 : 20}]
    foreach cluster $clusters {
        lassign $cluster x y members
        lassign [hang_pins ${group}_[incr index] $members $taps $target $stage [list $x $y] \
                     $buffer_sizes $slow $reach] inst error net distance observed
        if {abs($error) <= 6} {
            set stage $observed
        }
        lappend schedule_buffers [list $group $inst $members]
        puts [format "post cts: %-12s %-45s %2d pins on %-40s %6.1f um away, %-20s %+5.1f ps from %.1f" $group \
            [[[lindex $members 0] getInst] getName] [llength $members] [$net getName] $distance [[$inst getMaster] getName] $error $target]
    }
}

# Balance clk_csr and clk_fab against clk_core
# clk_csr is timed against clk_core with one clk_core period, and in mode
# shift scan_clk passes all three trees, so each smaller tree is delayed at its
# root by a chain of buffers after its mux.
foreach clock {clk_csr clk_fab} {
    set pins [register_clock_pins $clock]
    set mux [$block findInst u_mux_[string range $clock 4 end].u_mux]
    set box [$mux getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set gap [expr {$core_mean - [mean_arrival $pins $clock $slow]}]
    set chain 0
    while {$gap > 12 && $chain < 12} {
        set net [[$mux findITerm Y] getNet]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] \
                        -buffer_name ${clock}_balance -net_name ${clock}_balance -location $location]
        [$block findInst [buffer_name $buffer]] setDoNotTouch 1
        incr chain
        estimate_parasitics -placement
        set gap [expr {$core_mean - [mean_arrival $pins $clock $slow]}]
    }
    puts [format "post cts: %s delayed by %d buffers, %.1f ps before clk_core at %s, %.1f ps at %s" $clock $chain $gap $slow \
        [expr {[mean_arrival $core_pins clk_core $fast] - [mean_arrival $pins $clock $fast]}] $fast]
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints of both modes again against the built tree
source [file join $flow_dir shift_mode.tcl]
estimate_parasitics -placement
puts "post cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Keep the clock muxes as pre_cts.tcl sized them
# Each mux's select inputs are data pins, so repair treats the mux as logic:
# in one run it resized u_mux_core.u_mux from AO22x2 SLVT to AO22x1 RVT, which
# made the mux 34 ps slower and every clk_core register that much later.
foreach domain {core csr fab} {
    set mux [$block findInst u_mux_$domain.u_mux]
    if {[[$mux getMaster] getName] ne "AO22x2_ASAP7_75t_SL"} {
        error "post cts: u_mux_$domain.u_mux is [[$mux getMaster] getName], not AO22x2_ASAP7_75t_SL"
    }
    $mux setDoNotTouch 1
}

# Repair setup and hold at both corners
# The stage's own hold margin replaces the placement's, which padded against
# ideal clocks.
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Size the schedule's buffers again
# Repair swaps flops to other thresholds and resizes the leaves, which moves
# the mean arrival by a few ps.
set core_mean [mean_arrival $core_pins clk_core $slow]
foreach entry $schedule_buffers {
    lassign $entry group inst members
    set target [expr {$core_mean + [dict get $skew_schedule $group offset]}]
    set pins [lmap iterm $members {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set error [size_buffer $inst $pins $target $buffer_sizes $slow]
    puts [format "post cts: %-12s %-20s %-20s %+5.1f ps from %.1f" $group [$inst getName] [[$inst getMaster] getName] $error $target]
}

# Repair the hold that the new sizes took
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
