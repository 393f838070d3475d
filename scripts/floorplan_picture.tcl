# Floorplan picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# Map units to highlight groups
set groups {
    0 {u_intake u_fill}
    1 {u_funnel}
    2 {g_slot}
    3 {u_parity}
    4 {u_extent u_flush u_csr}
    5 {u_gather}
    6 {u_egress u_fifo}
    7 {u_passthru}
}
foreach {index units} $groups {
    foreach unit $units {
        set group_of($unit) $index
    }
}

# Seed the groups from the registers and macros that carry a unit name
set queue {}
set seeded 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ne "CORE" && $type ne "BLOCK"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([a-z_]+)(\[\d+\])?\.} $name -> unit] && [info exists group_of($unit)]} {
        set group($inst) $group_of($unit)
        lappend queue $inst
        incr seeded
    } elseif {[regexp {^(clk|sram_clock|scan_|sync_scan|u_mux|u_rst|u_pfail)} $name]} {
        set group($inst) -1
    }
}
puts "floorplan picture: $seeded named instances seed the units"

# Spread each unit over its unnamed logic, nearest register first
# Clock nets and nets of more than 16 pins (selects, enables, resets) are
# skipped, because they would spread a unit far beyond its own logic.
set head 0
set spread 0
while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set next [$other getInst]
            if {![info exists group($next)] && [[$next getMaster] getType] eq "CORE"} {
                set group($next) $group($inst)
                lappend queue $next
                incr spread
            }
        }
    }
}
puts "floorplan picture: $spread unnamed cells take the unit of their nearest register"

# Highlight the standard cells and leave the macros as outlines
set count 0
foreach inst [array names group] {
    if {$group($inst) >= 0 && [[$inst getMaster] getType] eq "CORE"} {
        gui::highlight_inst [$inst getName] $group($inst)
        incr count
    }
}
puts "floorplan picture: $count cells highlighted"

# Hide the layers, wires and markers
foreach control {Layers/* Nets/* Tracks/* Shape*/* Blockages/* Misc/* Instances/Physical/*} {
    gui::set_display_controls $control visible false
}
gui::set_display_controls Misc/Labels visible true

# Write the legend below the die in the colours of the highlight groups
set legend {
    0 #00ff00 {intake, fill pointer}
    1 #ffff00 {funnel}
    2 #00ffff {slots 0 to 5}
    3 #ff00ff {parity}
    4 #ff0000 {extent, flush, CSR}
    5 #008000 {egress reader, CRC}
    6 #800080 {egress FIFO and port}
    7 #0000ff {pass-through}
}
foreach {index colour text} $legend {
    set x [expr {8 + ($index % 4) * 85}]
    set y [expr {-6 - ($index / 4) * 8}]
    gui::add_label $x $y $text "left center" $colour 14
}

# Fit the view first, because the viewer writes no image before it has one
gui::fit
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list 0 -20 [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
save_image -area $area -width 1000 $::env(PICTURE)
