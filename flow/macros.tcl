# Macro placement
# Three column pairs, three macros tall, flush with the north and south core
# edges. In each pair the even-row macro stands in the west column, mirrored so
# that its pins face east, and the odd-row macro in the east column, unmirrored,
# so both face the logic channel between them.

source [file join [file dirname [info script]] columns.tcl]

# Unit of each column pair and row
set column_pairs {A B C}
set units {
    g_slot[0].u_slot {A north}
    u_parity         {A middle}
    g_slot[1].u_slot {A south}
    g_slot[2].u_slot {B north}
    g_slot[3].u_slot {B middle}
    g_slot[4].u_slot {B south}
    g_slot[5].u_slot {C middle}
    u_extent         {C south}
}

# Find the macros by master and instance name
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*)\.u_ram_(even|odd)\.u_macro$} $name -> unit side]} {
        error "macros: $name ($master) is not an SRAM wrapper's macro"
    }
    if {![dict exists $units $unit]} {
        error "macros: $name belongs to $unit, which has no place in the floorplan"
    }
    dict set macros $unit $side $inst
}
if {[dict size $macros] != [dict size $units]} {
    error "macros: found [dict size $macros] units with macros, expected [dict size $units]"
}

puts [format "macros: bands %.2f um, channels %.2f um, pairs %.2f um" \
    $band_width $channel_width $pair_width]

# Place each macro against its channel
# Y stays on the M4 track pitch, so that the pins of every macro lie on tracks.
set track_pitch 0.048
set index 0
foreach pair $column_pairs {
    set channel_west [lindex $channel_wests $index]
    set channel_east [expr {$channel_west + $channel_width}]
    dict for {unit place} $units {
        lassign $place unit_pair row
        if {$unit_pair ne $pair} {
            continue
        }
        foreach side {even odd} {
            set inst [dict get $macros $unit $side]
            set master [$inst getMaster]
            set width [expr {double([$master getWidth]) / $dbu}]
            set height [expr {double([$master getHeight]) / $dbu}]
            switch $row {
                north { set y [expr {$core_ury - $height}] }
                middle { set y [expr {floor(($core_lly + $core_ury - $height) / 2 / $track_pitch) * $track_pitch}] }
                south { set y $core_lly }
            }
            if {$side eq "even"} {
                set x [expr {$channel_west - $width}]
                set orientation MY
            } else {
                set x $channel_east
                set orientation R0
            }
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            puts [format "macros: %-40s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
        }
    }
    incr index
}
