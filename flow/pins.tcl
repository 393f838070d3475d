# Pin placement
# The data path runs west to east: intake and pass-through in on the west edge,
# egress and pass-through out on the east edge, the control port on the north
# edge above the control logic, and clocks, resets and scan on the south edge.

source [file join [file dirname [info script]] columns.tcl]
set die_box [$block getDieArea]
set die [lmap value [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] {
    expr {double($value) / $dbu}
}]
lassign $die die_llx die_lly die_urx die_ury

# Port names of a pattern, in bit order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# Place a row of pins along one edge, from a start coordinate at a fixed pitch
proc place_row {names edge layer start pitch die} {
    lassign $die die_llx die_lly die_urx die_ury
    set position $start
    foreach name $names {
        switch $edge {
            west { set location [list $die_llx $position] }
            east { set location [list $die_urx $position] }
            south { set location [list $position $die_lly] }
            north { set location [list $position $die_ury] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Pass-through bits in one order on both edges
# Bit i of rr_in and rr_out share a height, so each bit crosses the die straight
# on M6. The lower half stands below the intake or egress block, the upper half
# above it.
set passthru_in [port_names {rr_in_data[*] rr_in_side[*]}]
set passthru_out [port_names {rr_out_data[*] rr_out_side[*]}]
set half [expr {[llength $passthru_in] / 2}]
set passthru_pitch [expr {5 * 0.064}]

# Intake on the west edge and egress on the east edge, centred, on M4
set intake [concat \
    [lrange [port_names {in_data[*]}] 0 127] \
    [port_names {in_valid in_ready in_last}] \
    [lrange [port_names {in_data[*]}] 128 end]]
set egress [concat \
    [lrange [port_names {eg_data[*]}] 0 127] \
    [port_names {eg_valid eg_ready eg_last eg_die[*] eg_kind[*]}] \
    [lrange [port_names {eg_data[*]}] 128 end]]
set data_pitch [expr {6 * 0.048}]
set middle [expr {($die_lly + $die_ury) / 2}]
set block_height [expr {max([llength $intake], [llength $egress]) * $data_pitch}]
set lower_start [expr {$middle - $block_height / 2 - $half * $passthru_pitch}]
set upper_start [expr {$middle + $block_height / 2 + $passthru_pitch}]

foreach {edge data_ports passthru} [list west $intake $passthru_in east $egress $passthru_out] {
    place_row [lrange $passthru 0 [expr {$half - 1}]] $edge M6 $lower_start $passthru_pitch $die
    place_row $data_ports $edge M4 [expr {$middle - [llength $data_ports] * $data_pitch / 2}] $data_pitch $die
    place_row [lrange $passthru $half end] $edge M6 $upper_start $passthru_pitch $die
}

# Control port on the north edge, centred over column pair C
# Its logic fills the north end of that pair, which holds no macros.
set control [port_names {csr_aw* csr_w* csr_b* csr_ar* csr_r* csr_irq pfail_req}]
set control_pitch [expr {10 * 0.048}]
set control_centre [expr {[lindex $channel_wests 2] + $channel_width / 2}]
place_row $control north M5 [expr {$control_centre - [llength $control] * $control_pitch / 2}] $control_pitch $die

# Clocks, resets and test controls on the south edge, centred
# The clock muxes and reset synchronizers then sit near the middle of the die.
set system [port_names {clk_core clk_csr clk_fab scan_clk rst_core_n rst_csr_n rst_fab_n test_mode scan_en}]
set system_pitch [expr {20 * 0.048}]
set centre [expr {($die_llx + $die_urx) / 2}]
place_row $system south M5 [expr {$centre - [llength $system] * $system_pitch / 2}] $system_pitch $die

# Scan chain ends spread along the south edge, each input beside its output
set chain_ends {}
foreach scan_input [port_names {scan_in[*]}] scan_output [port_names {scan_out[*]}] {
    lappend chain_ends $scan_input $scan_output
}
set chain_pitch [expr {($core_urx - $core_llx) / ([llength $chain_ends] + 1)}]
set chain_start [expr {$core_llx + $chain_pitch}]
place_row $chain_ends south M5 $chain_start $chain_pitch $die

# Check that every port has a pin
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no pin, among them [lrange $unplaced 0 4]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
