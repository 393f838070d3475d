# Timing, clock trees and schedule of a stage's database

set flow_dir [file dirname [info script]]
source [file join $flow_dir skew_schedule.tcl]
source [file join $flow_dir clock_arrival.tcl]
set stage $::env(STAGE)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read both corners, the database and the mode's constraints
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics: placement estimates, or the routed wires extracted
if {$::env(PARASITICS) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(PARASITICS)
    }
}

# Worst and total slack of each clock
foreach corner {slow fast} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        foreach {check delay} {setup max hold min} {
            set worst ""
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_group $clock -path_delay $delay -scene $corner \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $path slack]
                set total [expr {$total + $slack}]
                incr failing
            }
            set paths [find_timing_paths -path_group $clock -path_delay $delay -scene $corner -group_path_count 1]
            if {[llength $paths]} {
                set worst [format %.1f [get_property [lindex $paths 0] slack]]
            }
            puts [format "$stage: %-5s %-4s %-9s %-5s worst %7s ps, total %10.1f ps, %5d failing endpoints" \
                $mode $corner $clock $check $worst $total $failing]
        }
    }
}

# Worst paths at the slow and fast corners
report_checks -path_delay max -scene slow -group_path_count 3 -format end -digits 1
report_checks -path_delay min -scene fast -group_path_count 3 -format end -digits 1
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1

# The rest holds for mode func alone
if {$mode ne "func"} {
    exit
}

# Insertion and unscheduled skew of each clock
# The scheduled pins, macros and clock gates are left out of both.
set scheduled {}
dict for {group settings} $skew_schedule {
    foreach pin [schedule_group_pins $settings] {
        dict set scheduled [get_full_name $pin] 1
    }
}
foreach clock {clk_core clk_csr clk_fab} {
    set pins [lmap pin [register_clock_pins $clock] {
        if {[dict exists $scheduled [get_full_name $pin]]} continue
        set pin
    }]
    foreach corner {slow fast} {
        set times [lmap pin $pins {
            set time [clock_arrival $pin $clock $corner]
            if {$time eq ""} continue
            set time
        }]
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $clock $corner $mean
        puts [format "$stage: clock %-9s %-4s %5d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $clock $corner [llength $times] [lindex $times 0] [lindex $times end] $mean \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

# Arrival of each scheduled group against its offset from the mean
dict for {group settings} $skew_schedule {
    set clock [dict get $settings clock]
    set offset [dict get $settings offset]
    set pins [schedule_group_pins $settings]
    foreach corner {slow fast} {
        set mean [dict get $means $clock $corner]
        set offsets [lsort -real [lmap pin $pins {expr {[clock_arrival $pin $clock $corner] - $mean}}]]
        set farthest [expr {max(abs([lindex $offsets 0] - $offset), abs([lindex $offsets end] - $offset))}]
        puts [format "$stage: schedule %-10s %-4s %3d pins, offset %+d ps, achieved %+.1f to %+.1f ps, farthest %.1f ps from schedule" \
            $group $corner [llength $pins] $offset [lindex $offsets 0] [lindex $offsets end] $farthest]
    }
}

# Hold buffers, threshold voltages and cell count
# Taps, fill and the macros are left out of the counts and areas.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "$stage: cells %d, cell area %.1f um2, SLVT %.1f%%, hold buffers %d with %.1f um2 (%.2f%% of cell area)" \
    $cells $cell_area [expr {100.0 * $slvt / $cells}] $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
