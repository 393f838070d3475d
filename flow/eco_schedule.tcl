# Schedule ECO on the routed design

set flow_dir [file dirname [info script]]
source [file join $flow_dir skew_schedule.tcl]
source [file join $flow_dir clock_arrival.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read both corners, the routed database and its extracted parasitics
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Mode shift at the fast corner, for the hold of paths that lose hold buffers
# Its scene is timed with the same parasitics: each SPEF is read for every
# scene.
set_mode shift
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the schedule's buffers and the clock pins that each drives
# post_cts.tcl names each buffer after its group.
set buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^(sram_clock|fill_loop)_[0-9]+$} [$inst getName] -> group]} {
        continue
    }
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    lappend buffers [list $group $inst $pins]
}
if {![llength $buffers]} {
    error "eco: no schedule buffer in $::env(DATABASE)"
}
puts "eco: [llength $buffers] schedule buffers"

# Open an incremental routing session
# Fill cells come out so that a larger buffer finds room beside its place.
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
        dict set fillers $master 1
    }
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental -allow_congestion

# Name of an instance that insert_buffer returned
proc buffer_name_of {buffer} {
    if {[catch {$buffer getName} name]} {
        set name [get_full_name $buffer]
    }
    return $name
}

# Worst distance of a buffer's pins from a target, at the slow corner
proc pin_error {pins target} {
    set worst 0.0
    foreach pin $pins {
        set time [clock_arrival $pin clk_core slow]
        if {$time eq ""} {
            error "eco: clk_core does not reach [get_full_name $pin]"
        }
        set worst [expr {max($worst, abs($time - $target))}]
    }
    return $worst
}

# Size a buffer for the smallest worst error of its pins
# The routed wires stay as extracted, so only the buffer's own delay and its
# input load change with the size. A size must gain 1 ps to replace the
# routed one. Only sizes that keep the pins' clock slew within 65 ps at SS
# count, while any does: a BUFx6f delay buffer beside a loop buffer drove 23
# loop flops 60 um away at 102 ps (87 ps at TT, over sign-off's 60 ps).
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_limit 65.0
proc pin_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}
proc size_for_pins {inst pins target sizes} {
    set current [[$inst getMaster] getName]
    set choices [list [list [pin_error $pins $target] [pin_slew $pins] $current]]
    $inst setDoNotTouch 0
    foreach size $sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        lappend choices [list [pin_error $pins $target] [pin_slew $pins] $size]
    }
    set within {}
    foreach choice $choices {
        if {[lindex $choice 1] <= $::clock_slew_limit} {
            lappend within $choice
        }
    }
    if {![llength $within]} {
        set best [lindex [lsort -real -index 1 $choices] 0]
    } elseif {[lindex $choices 0 1] > $::clock_slew_limit} {
        set best [lindex [lsort -real -index 0 $within] 0]
    } else {
        set best [lindex $choices 0]
        foreach choice $within {
            if {[lindex $choice 0] < [lindex $best 0] - 1.0} {
                set best $choice
            }
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    $inst setDoNotTouch 1
    puts [format "eco: %s sized %s, pin slew %.1f ps at SS" [$inst getName] [lindex $best 2] [lindex $best 1]]
    return [lindex $best 0]
}

# Earliest and latest arrival among pins, at the slow corner
proc arrival_range {pins} {
    set times [lmap pin $pins {clock_arrival $pin clk_core slow}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Mend each buffer whose pins stray more than 10 ps from the offset
# Each schedule buffer hangs on an upper net of the tree, and routing that net
# again moves a quarter of the registers (5 ps on the mean in one trial). An
# early cluster therefore gets a delay buffer after its schedule buffer, on
# the group's own net, and only a late one has its schedule buffer resized.
set core_pins [register_clock_pins clk_core]
set core_mean [mean_arrival $core_pins clk_core slow]
puts [format "eco: clk_core mean arrival %.1f ps at slow over %d registers" $core_mean [llength $core_pins]]
set resized {}
set unmended {}
foreach entry $buffers {
    lassign $entry group inst pins
    set name [$inst getName]
    set target [expr {$core_mean + [dict get $skew_schedule $group offset]}]
    set before [pin_error $pins $target]
    set before_size [[$inst getMaster] getName]
    lassign [arrival_range $pins] earliest latest
    if {$before <= 10} {
        puts [format "eco: %-12s %-20s %2d pins, %+5.1f to %+5.1f ps from the offset, kept" \
                  $group $name [llength $pins] [expr {$earliest - $target}] [expr {$latest - $target}]]
        continue
    }
    if {$latest < $target} {
        set net [[$inst findITerm Y] getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        if {[llength $pins] == 1} {
            # Put a lone pin's delay buffer beside the pin, on a net of its own
            # The routed wire then stays on the schedule buffer's net and ends at
            # the delay buffer. Beside the schedule buffer, the delay buffer took
            # that wire over, and routed again it read 19 fF and 2.2 kohm where it
            # had 13 fF and 1.2 kohm, 48 ps later than sized (slot 1's SRAM).
            set pin_box [[$block findInst [get_full_name [get_property [lindex $pins 0] instance]]] findITerm \
                             [get_property [lindex $pins 0] lib_pin_name]]
            set pin_box [$pin_box getBBox]
            set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                              [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
            set delay [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pins \
                           -buffer_name ${name}_delay -net_name ${name}_delay -location $location]
        } else {
            set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
            set delay [insert_buffer -buffer_cell [lindex $sizes 0] -net [get_nets [$net getName]] \
                           -buffer_name ${name}_delay -net_name ${name}_delay -location $location]
        }
        if {[catch {$delay getName} delay_name]} {
            set delay_name [get_full_name $delay]
        }
        set delay [$block findInst $delay_name]
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        [[$delay findITerm Y] getNet] setDoNotTouch 1
        set error [size_for_pins $delay $pins $target $sizes]
        lappend resized $delay
        set action "delayed by [[$delay getMaster] getName]"
    } else {
        set error [size_for_pins $inst $pins $target $sizes]
        if {$error > 10} {
            lappend unmended $inst
        }
        set size [[$inst getMaster] getName]
        if {$size eq $before_size} {
            set action "kept at $size"
        } else {
            lappend resized $inst
            set action "resized to $size"
        }
    }
    puts [format "eco: %-12s %-20s %2d pins, %+5.1f to %+5.1f ps from the offset, %s, worst error %.1f to %.1f ps" \
              $group $name [llength $pins] [expr {$earliest - $target}] [expr {$latest - $target}] $action $before $error]
}
# Hang a late buffer that no size mends on an earlier tree net
# A schedule buffer whose pins stay more than 10 ps late at its best size
# takes its input from the ungated clk_core tree net (below the root's own
# net) within 150 um that brings it nearest the offset, counting 0.25 ps for
# each micrometre of new wire. Both nets are routed again.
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
foreach tap_inst [$block getInsts] {
    if {![string match clkbuf_* [$tap_inst getName]] || [tree_depth $tap_inst $root] < 2} {
        continue
    }
    set time [clock_arrival [get_pins [$tap_inst getName]/Y] clk_core slow]
    if {$time ne ""} {
        lappend taps [list [[$tap_inst findITerm Y] getNet] $time [$tap_inst getBBox]]
    }
}
set retapped {}
set retapped_nets {}
set core_mean [mean_arrival $core_pins clk_core slow]
foreach entry $buffers {
    lassign $entry group inst pins
    if {[lsearch -exact $unmended $inst] < 0} {
        continue
    }
    set target [expr {$core_mean + [dict get $skew_schedule $group offset]}]
    lassign [arrival_range $pins] earliest latest
    set late [expr {$latest - $target}]
    if {[pin_error $pins $target] <= 10 || $late <= 10} {
        continue
    }
    set input [clock_arrival [get_pins [$inst getName]/A] clk_core slow]
    set box [$inst getBBox]
    set old_net [[$inst findITerm A] getNet]
    set best {}
    foreach tap $taps {
        lassign $tap net time tap_box
        if {$net eq $old_net} {
            continue
        }
        set dx [expr {max(0, max([$tap_box xMin] - [$box xMin], [$box xMin] - [$tap_box xMax]))}]
        set dy [expr {max(0, max([$tap_box yMin] - [$box yMin], [$box yMin] - [$tap_box yMax]))}]
        set distance [expr {double($dx + $dy) / $dbu}]
        if {$distance > 150} {
            continue
        }
        set predicted [expr {$late + $time + 0.25 * $distance - $input}]
        if {$predicted < -10 + [expr {$latest - $earliest}]} {
            continue
        }
        set cost [expr {abs($predicted) + 0.05 * $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net $time $distance $predicted]
        }
    }
    if {![llength $best] || abs([lindex $best 4]) >= $late - 1} {
        puts [format "eco: %-12s %-20s %+5.1f ps late, no earlier tree net serves" $group [$inst getName] $late]
        continue
    }
    lassign $best cost net time distance predicted
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    $inst setDoNotTouch 1
    lappend retapped $inst
    dict set retapped_nets [$old_net getName] $old_net
    dict set retapped_nets [$net getName] $net
    puts [format "eco: %-12s %-20s %+5.1f ps late, input moved from %s (%.1f ps) to %s (%.1f ps, %.1f um away), about %+.1f ps after routing" \
              $group [$inst getName] $late [$old_net getName] $input [$net getName] $time $distance $predicted]
}

set resized [lsort -unique [concat $resized $retapped]]

# Check the schedule at the slow corner again
# The mean moves a little with the loop flops, which are registers too.
set core_mean [mean_arrival $core_pins clk_core slow]
set farthest {}
foreach entry $buffers {
    lassign $entry group inst pins
    set error [pin_error $pins [expr {$core_mean + [dict get $skew_schedule $group offset]}]]
    if {![dict exists $farthest $group] || $error > [dict get $farthest $group]} {
        dict set farthest $group $error
    }
}
dict for {group error} $farthest {
    puts [format "eco: %-12s farthest pin %.1f ps from its offset at slow, on the extracted routing" $group $error]
}
puts "eco: [llength $resized] buffers added or resized"

# Drive the clock muxes' select inputs with a strong buffer
# After the tree the clock muxes stand near the die's centre, while the
# buffers that repair put on their select inputs stayed by the test_mode pin.
# Both modes hold test_mode constant, so neither repair nor the flow's timing
# sees the edge on these nets, but sign-off reads it: 372 ps at
# u_mux_fab.u_mux/A2 through 150 um of wire from a BUFx2, over its limit of
# 320 ps. A buffer that drives a select input from more than 40 um away, and
# that the flow does not keep, becomes a BUFx12f of its threshold.
foreach domain {core csr fab} {
    set mux [$block findInst u_mux_$domain.u_mux]
    lassign [$mux getLocation] mux_x mux_y
    foreach pin_name {A2 B2} {
        set net [[$mux findITerm $pin_name] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            puts "eco: select u_mux_$domain.u_mux/$pin_name has no driving cell, left"
            continue
        }
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        set distance [expr {double(abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]
        set master [[$inst getMaster] getName]
        if {$distance <= 40 || [lsearch -exact $resized $inst] >= 0} {
            continue
        }
        if {[$inst isDoNotTouch] || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            puts [format "eco: select u_mux_%s.u_mux/%s driven by %s (%s) %.1f um away, left" $domain $pin_name [$inst getName] $master $distance]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
        lappend resized $inst
        puts [format "eco: select u_mux_%s.u_mux/%s driven by %s %.1f um away, %s to BUFx12f_ASAP7_75t_%s" \
                  $domain $pin_name [$inst getName] $distance $master $vt]
    }
}

# Legalize and route the changed buffers again
# Only the changed buffers may move in the legalization.
if {[llength $resized]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set places {}
    foreach inst $resized {
        dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Drop the wires of every net on a resized buffer but its tree net
    # The tree net feeds many other buffers, and routed anew from scratch it
    # took other branches with it (up to 70 ps later at some registers in one
    # run). Its wires stay, and the incremental routing joins them to the new
    # input pin.
    set touched {}
    foreach inst $resized {
        if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
            puts "eco: [$inst getName] moved from [dict get $places [$inst getName]] to [$inst getLocation]"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal] && ![dict exists $retapped_nets [$net getName]]} {
                continue
            }
            dict set touched [$net getName] $net
        }
    }
    if {[dict size $retapped_nets]} {
        dict for {name net} $retapped_nets {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
}
global_route -end_incremental -allow_congestion
if {[llength $resized]} {
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
}

# Mend the last hold misses on the extracted routing
# Routing the schedule's nets again moves the registers under them by a few
# ps, which can leave a hold path short at the fast corner (a scan input
# 4.1 ps short in one run). The routing is extracted again, and each register
# input within 6 ps of a hold miss at the fast corner gets a delay buffer
# beside it, if its setup at the slow corner keeps 40 ps after it. Sign-off's
# extraction read hold about 4 ps worse than this one on route-08.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

# Pins that get a buffer ahead of them, each with a location and a cell
set eco_inserts {}

# Check the scan enable tree on the extracted wiring
# On route-08 sign-off's extraction read 359 ps where this one read 373, so
# the limit stays 40 ps under sign-off's 320 ps.
set ::env(ENABLE_TREE_SLEW_LIMIT) 280
source [file join [file dirname [info script]] check_enable_tree.tcl]

# Delay each scan input port's path by one more buffer
# In mode shift the scan inputs count from the mean scan_clk arrival, and
# sign-off's extraction put that mean 4.5 ps earlier and the first flop of a
# chain 4.7 ps later than this one: scan_in[1] missed hold by 6.2 ps at FF
# where the flow read +1.9. Each chain's first scan input, behind the hold
# buffers that repair put on the port's path, gets one more buffer (about
# 15 ps at FF for a BUFx4, 10 for a BUFx2); the path has a 400 ps bound in
# mode func and 3 ns in mode shift.
foreach port [get_ports scan_in*] {
    set net [get_nets -of_objects $port]
    set first ""
    for {set depth 0} {$depth < 16 && $first eq ""} {incr depth} {
        set next ""
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_property [get_property $load instance] ref_name]
            if {[get_property $load lib_pin_name] eq "SI"} {
                set first $load
            } elseif {[string match BUF* $cell] && $next eq ""} {
                set next [get_nets -of_objects [get_pins [get_full_name [get_property $load instance]]/Y]]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    if {$first eq ""} {
        error "eco: no scan input reached from [get_full_name $port]"
    }
    # Take the largest buffer that the path's bound in mode func still allows
    # The repair's hold buffers took the path from scan_in[9] to 353 ps of its
    # 391 ps, and a BUFx4 (41 ps at SS) put it 3.8 ps over at sign-off.
    set bound [find_timing_paths -path_delay max -scene slow -from $port -to $first -group_path_count 1]
    set bound_slack [expr {[llength $bound] ? [get_property [lindex $bound 0] slack] : 1e9}]
    if {$bound_slack >= 60} {
        set master BUFx4_ASAP7_75t_R
    } elseif {$bound_slack >= 35} {
        set master BUFx2_ASAP7_75t_R
    } else {
        puts [format "eco: scan_in %s to %s: bound slack %.1f ps, no buffer" [get_full_name $port] [get_full_name $first] $bound_slack]
        continue
    }
    set box [[$block findInst [get_full_name [get_property $first instance]]] getBBox]
    lappend eco_inserts [list [list $first] [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                            $master scan_in [format "%s to %s, bound slack %.1f ps" [get_full_name $port] [get_full_name $first] $bound_slack]]
}

set hold_pins {}
foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 200 -endpoint_path_count 1 -slack_max 6] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[get_property $pin is_port]} {
        puts [format "eco: hold %-50s %+5.1f ps, a port, left" $name $slack]
        continue
    }
    set setup [find_timing_paths -path_delay max -scene slow -to $pin -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e9}]
    if {$setup_slack < 40} {
        puts [format "eco: hold %-50s %+5.1f ps, setup %.1f ps, left" $name $slack $setup_slack]
        continue
    }
    set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
        puts [format "eco: hold %-50s %+5.1f ps, no pin in the database, left" $name $slack]
        continue
    }
    lappend hold_pins [list $pin $slack $setup_slack]
}

# Give each pin a chain of delay buffers, about 9 ps each at FF, to 6 ps of slack
# Each costs about 15 ps of setup at SS, and 20 ps of setup stay.
# A synchronizer's later stage sits on a net that the flow keeps from repair,
# so its hold is mended only here. Two stages 13 um apart on far branches of
# the clk_fab tree missed by 20 ps in one run.
foreach entry $hold_pins {
    lassign $entry pin slack setup_slack
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    set count [expr {max(1, min(int(ceil((6.0 - $slack) / 9.0)), int(($setup_slack - 20.0) / 15.0)))}]
    for {set step 0} {$step < $count} {incr step} {
        lappend eco_inserts [list [list $pin] $location BUFx2_ASAP7_75t_L hold \
                                [format "%s %+.1f ps, setup %.1f ps, buffer %d of %d" [get_full_name $pin] $slack $setup_slack [expr {$step + 1}] $count]]
    }
}

# Repeat long wires on register paths within 10 ps of a setup miss
# The placement and global routing estimates read some SRAM read data wires
# as short enough, while the routed wire from a macro pin took up to 438 ps
# at SS (165 um from slot 2's read data to a gather chain mux in one run).
# Each such wire of over 100 ps gets a buffer halfway between its driver and
# the load, which then drives the load alone. So does the wire of a weak
# logic driver whose stage (cell and wire) takes over 120 ps into a load of
# over 15 fF: a BUFx2 from the repair drove 22 fF of wire to a pass-through
# input register in 150 ps, and sign-off read that input 1.8 ps short.
set repeated {}
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 -slack_max 10] {
    set end_pin [get_property $path endpoint]
    if {[get_property $end_pin is_port]} {
        continue
    }
    set previous {}
    set before {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[llength $previous] && [get_property $pin direction] eq "input"
            && [get_property [lindex $previous 0] direction] eq "output"} {
            set driver_pin [lindex $previous 0]
            set wire_delay [expr {$arrival - [lindex $previous 1]}]
            set load_name [get_full_name $pin]
            set weak 0
            if {[llength $before] && ![get_property $driver_pin is_port]
                && ![get_property [lindex $before 0] is_port]
                && [get_full_name [get_property [lindex $before 0] instance]] eq [get_full_name [get_property $driver_pin instance]]
                && ![string match fakeram* [get_property [get_property $driver_pin instance] ref_name]]} {
                set stage_delay [expr {$arrival - [lindex $before 1]}]
                set load_cap [get_property [get_nets -of_objects $pin] capacitance]
                set weak [expr {$stage_delay > 120 && $load_cap > 15}]
            }
            if {($wire_delay > 100 || $weak) && ![dict exists $repeated $load_name] && ![get_property $driver_pin is_port]} {
                set driver_iterm [[$block findInst [get_full_name [get_property $driver_pin instance]]] \
                                      findITerm [get_property $driver_pin lib_pin_name]]
                set load_inst [$block findInst [get_full_name [get_property $pin instance]]]
                set load_iterm [$load_inst findITerm [get_property $pin lib_pin_name]]
                if {[[$load_iterm getNet] isDoNotTouch] || [$load_inst isDoNotTouch]} {
                    puts [format "eco: wire %s to %s %.1f ps, kept net, left" [get_full_name $driver_pin] $load_name $wire_delay]
                } else {
                    set driver_box [$driver_iterm getBBox]
                    set load_box [$load_inst getBBox]
                    set location [list [expr {([$driver_box xCenter] + [$load_box xCenter]) / 2.0 / $dbu}] \
                                      [expr {([$driver_box yCenter] + [$load_box yCenter]) / 2.0 / $dbu}]]
                    lappend eco_inserts [list [list $pin] $location BUFx6f_ASAP7_75t_L wire \
                                            [format "%s to %s %.1f ps on a path to %s at %+.1f ps" [get_full_name $driver_pin] \
                                                 $load_name $wire_delay [get_full_name $end_pin] [get_property $path slack]]]
                    dict set repeated $load_name 1
                }
            }
        }
        set before $previous
        set previous [list $pin $arrival]
    }
}
puts "eco: [dict size $repeated] long wires to repeat"

# Take hold buffers out of paths that miss setup
# The repair pads port input paths for hold in mode shift, where the inputs
# count from an ideal clock, and routing may stretch the rest of such a path:
# in one run twelve pass-through inputs missed setup at SS by up to 12.6 ps
# behind three to nine hold buffers while their hold at FF kept 36 to 84 ps
# in both modes. Sign-off read these inputs about 11 ps worse than the flow's
# extraction: one that kept over 10 ps here missed by 0.6 ps there. On each
# register input whose setup at SS keeps under 25 ps,
# the hold buffers of the setup path come out one by one, nearest the
# register first, until their delays at SS make up the 25 ps, as long as the
# hold at FF in either mode keeps 15 ps after their delays at FF. A buffer or
# net that the flow keeps stays.
proc stage_delays {path} {
    set delays {}
    set last_time ""
    set last_inst ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {[get_property $pin is_port]} {
            set inst ""
        } else {
            set inst [get_full_name [get_property $pin instance]]
        }
        if {$inst ne "" && $inst eq $last_inst && [get_property $pin direction] eq "output"} {
            dict set delays $inst [expr {$time - $last_time}]
        }
        set last_time $time
        set last_inst $inst
    }
    return $delays
}
set removed {}
set removed_nets {}
set chosen {}
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 25] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    set name [get_full_name $pin]
    set setup [get_property $path slack]
    set hold 1e9
    foreach scene {fast shift_fast} {
        set found [find_timing_paths -path_delay min -scene $scene -to $pin -group_path_count 1]
        if {[llength $found]} {
            set hold [expr {min($hold, [get_property [lindex $found 0] slack])}]
        }
    }
    set slow_delays [stage_delays $path]
    set fast_paths [find_timing_paths -path_delay min -scene fast -to $pin -group_path_count 1]
    if {![llength $fast_paths]} {
        continue
    }
    set fast_delays [stage_delays [lindex $fast_paths 0]]
    set gain 0.0
    set loss 0.0
    set taken {}
    foreach inst_name [lreverse [dict keys $slow_delays]] {
        if {$setup + $gain >= 25.0} {
            break
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![string match hold* $inst_name] || ![string match BUF* [[$inst getMaster] getName]]
            || [$inst isDoNotTouch] || ![dict exists $fast_delays $inst_name] || [dict exists $chosen $inst_name]} {
            continue
        }
        # One load on the buffer's output, so that no other path loses it
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {[$in_net isDoNotTouch] || [$out_net isDoNotTouch] || [llength [$out_net getBTerms]]
            || [llength [$out_net getITerms]] != 2} {
            continue
        }
        set load_kept 0
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} {
                set load_kept 1
            }
        }
        if {$load_kept} {
            continue
        }
        if {$hold - $loss - [dict get $fast_delays $inst_name] < 15.0} {
            break
        }
        set gain [expr {$gain + [dict get $slow_delays $inst_name]}]
        set loss [expr {$loss + [dict get $fast_delays $inst_name]}]
        lappend taken $inst_name
        dict set chosen $inst_name 1
    }
    puts [format "eco: setup %-50s %+5.1f ps, hold at FF %+.1f ps, %d hold buffers out (%+.1f ps at SS, %+.1f ps at FF)" \
              $name $setup $hold [llength $taken] $gain [expr {-$loss}]]
}

# Join each chosen buffer's load to its input net, after every path is read
foreach inst_name [dict keys $chosen] {
    set inst [$block findInst $inst_name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend removed $inst_name
    dict set removed_nets [$in_net getName] 1
}
puts "eco: [llength $removed] hold buffers taken out"

# Insert the buffers
# A kept net and its driver are freed while a buffer goes in, and the buffer
# and its new net are kept after.
set hold_buffers {}
set index 0
foreach entry $eco_inserts {
    lassign $entry pins location cell kind what
    set net [[$block findInst [get_full_name [get_property [lindex $pins 0] instance]]] findITerm [get_property [lindex $pins 0] lib_pin_name]]
    set net [$net getNet]
    set kept [$net isDoNotTouch]
    set driver [$net getFirstOutput]
    set driver_kept 0
    if {$driver ne "NULL"} {
        set driver_kept [[$driver getInst] isDoNotTouch]
        [$driver getInst] setDoNotTouch 0
    }
    $net setDoNotTouch 0
    set load_kept {}
    foreach pin $pins {
        set load [$block findInst [get_full_name [get_property $pin instance]]]
        if {[$load isDoNotTouch]} {
            $load setDoNotTouch 0
            lappend load_kept $load
        }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
                    -buffer_name ${kind}_eco_$index -net_name ${kind}_eco_net_$index -location $location]
    set inst [$block findInst [buffer_name_of $buffer]]
    foreach load $load_kept {
        $load setDoNotTouch 1
    }
    $net setDoNotTouch $kept
    if {$driver ne "NULL"} {
        [$driver getInst] setDoNotTouch $driver_kept
    }
    if {$kept} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
    lappend hold_buffers $inst
    puts "eco: $kind [$inst getName] $cell: $what"
    incr index
}
if {[llength $hold_buffers] || [llength $removed]} {
    global_route -start_incremental -allow_congestion
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $hold_buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # A net of a buffer taken out may itself have gone with the next one out.
    set touched {}
    foreach name [dict keys $removed_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    foreach inst $hold_buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
}
puts "eco: [llength $hold_buffers] buffers for scan inputs, hold and long wires"

# Fill and connect the supplies again
filler_placement [dict keys $fillers]
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
puts "eco: wrote $::env(OUTPUT)"
