# Port register regions
# Every port register must sit within a few micrometres of its pin, and the
# placer would otherwise pull registers towards the far end of their paths.
# The pins of each edge stand in runs (pass-through, intake, egress, control
# port), and each run gets a region between its pins and the band behind them.
# The registers that a pin reaches through at most one buffer or inverter are
# held inside that region, while other cells may share the room.

source [file join [file dirname [info script]] columns.tcl]

# A region reaches 8 um into the core, so that each register stays within a
# few micrometres of the edge and its pin.
set run_gap 10.0
set margin 2.0
set depth 8.0

# Registers whose data pin or output a port reaches through at most one
# buffer or inverter; scan, enable and clock pins do not count
proc port_registers {term} {
    set outward [string equal [$term getIoType] OUTPUT]
    set found {}
    set nets [list [$term getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] != $outward} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    if {[[$iterm getMTerm] getName] in {D Q QN}} {
                        lappend found $inst
                    }
                    continue
                }
                set signals [lmap pin [$inst getITerms] {
                    if {[$pin getSigType] in {POWER GROUND}} continue
                    set pin
                }]
                if {[llength $signals] != 2} {
                    continue
                }
                foreach pin $signals {
                    if {$pin ne $iterm && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Registers that a port reaches through a gate, held in the run of that port
# The first pass-through stage of the side band has a reset gate in front, and
# in_ready is gated by the core reset, whose synchronizer would otherwise be
# placed far from the west pins.
set gated_registers {
    rr_in_side* u_passthru.stage1_side*
    in_ready    u_rst_core.*
}

proc registers_by_name {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return $found
}

# Pin centres by edge
# The south edge holds clocks, resets and scan, and pfail_req is asynchronous.
# Their first registers are synchronizers or scan flops, which keep to their
# own chains, so they get no region.
set pins {west {} east {} north {}}
foreach term [$block getBTerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] ne "SIGNAL" || [$term getName] eq "pfail_req"} {
        continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $core_llx} {
        dict lappend pins west [list $y $term]
    } elseif {$x > $core_urx} {
        dict lappend pins east [list $y $term]
    } elseif {$y > $core_ury} {
        dict lappend pins north [list $x $term]
    }
}

# One region for each run of pins
set count 0
dict for {edge placed} $pins {
    set placed [lsort -real -index 0 $placed]
    set runs {}
    set run {}
    set last {}
    foreach pin $placed {
        if {$last ne "" && [lindex $pin 0] - $last > $run_gap} {
            lappend runs $run
            set run {}
        }
        lappend run $pin
        set last [lindex $pin 0]
    }
    if {[llength $run]} {
        lappend runs $run
    }
    foreach run $runs {
        set registers {}
        foreach pin $run {
            lappend registers {*}[port_registers [lindex $pin 1]]
        }
        foreach {port pattern} $gated_registers {
            if {[lsearch -glob [lmap pin $run {[lindex $pin 1] getName}] $port] >= 0} {
                lappend registers {*}[registers_by_name $block $pattern]
            }
        }
        set registers [lsort -unique $registers]
        if {![llength $registers]} {
            continue
        }
        set low [expr {[lindex $run 0 0] - $margin}]
        set high [expr {[lindex $run end 0] + $margin}]
        switch $edge {
            west { set box [list $core_llx [expr {max($low, $core_lly)}] [expr {$core_llx + $depth}] [expr {min($high, $core_ury)}]] }
            east { set box [list [expr {$core_urx - $depth}] [expr {max($low, $core_lly)}] $core_urx [expr {min($high, $core_ury)}]] }
            north { set box [list [expr {max($low, $core_llx)}] [expr {$core_ury - $depth}] [expr {min($high, $core_urx)}] $core_ury] }
        }
        set name ports_${edge}_[incr count]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set group [odb::dbGroup_create $region $name]
        foreach register $registers {
            $group addInst $register
        }
        puts [format "regions: %-14s %4d pins %5d registers in %s" $name [llength $run] [llength $registers] \
            [lmap value $box {format %.2f $value}]]
    }
}

# Channel A region
# Column pair A holds slot 0 (north), the parity unit (middle) and slot 1
# (south), and their registers, with the logic cells that serve only them, are
# drawn into the pair's channel by global placement. Left free, the placer drew
# half of the parity unit into channel B. Global placement keeps every other
# cell out of a region, so all three units are members. The legalizer does the
# same, clock and repair buffers included, so the region is released right
# after global placement (post_global_place.tcl).
set channel_units {u_parity.* {g_slot\[0\].*} {g_slot\[1\].*}}
set members [dict create]
foreach pattern $channel_units {
    foreach register [registers_by_name $block $pattern] {
        if {![[$register getMaster] isBlock]} {
            dict set members $register 1
        }
    }
}
set frontier [dict keys $members]
for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} {
                    continue
                }
                set driver [$source getInst]
                set master [$driver getMaster]
                if {[dict exists $members $driver] || [$master isSequential] || [$master isBlock]} {
                    continue
                }
                set owned 1
                foreach out [$driver getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$out getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                            set owned 0
                            break
                        }
                    }
                    if {[llength [[$out getNet] getBTerms]]} {
                        set owned 0
                    }
                }
                if {$owned} {
                    dict set members $driver 1
                    lappend next $driver
                }
            }
        }
    }
    set frontier $next
}
set channel_west [lindex $channel_wests 0]
set box [list $channel_west $core_lly [expr {$channel_west + $channel_width}] $core_ury]
set region [odb::dbRegion_create $block channel_a]
$region setRegionType INCLUSIVE
lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region channel_a]
foreach inst [dict keys $members] {
    $group addInst $inst
}
puts [format "regions: %-14s %5d cells in %s" channel_a [dict size $members] \
    [lmap value $box {format %.2f $value}]]
