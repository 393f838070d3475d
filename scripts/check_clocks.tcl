# Clock insertion, skew and schedule

set corner $::env(CORNER)
set corner_tags {ss SS ff FF}
if {![dict exists $corner_tags $corner]} {
    puts "clocks: FAIL unknown corner '$corner', expected ss or ff"
    exit 1
}
set database $::env(DATABASE)
set schedule_file [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : ""}]
set insertion_limit 380.0
set skew_limit 60.0
set schedule_tolerance 15.0
set failures {}

# Read the corner's libraries, the layout and the constraints
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get $corner_tags $corner]
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib*] {
            read_liberty $library
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $database
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate any other
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
}
if {$routed} {
    # Extraction fills the database, and the timer sees it only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef clocks.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routing"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clocks: $database at $corner, parasitics $parasitics"

# Read the schedule
# Each group names its clock, its offset in ps from the mean arrival of that
# clock at its registers (macros aside), a pattern for the unescaped instance
# names and the clock pin.
set skew_schedule {}
if {$schedule_file eq "" || ![file exists $schedule_file]} {
    puts "clocks: FAIL no skew schedule '$schedule_file', so every register counts as unscheduled"
    lappend failures schedule
} else {
    source $schedule_file
    puts "clocks: schedule $schedule_file, [dict size $skew_schedule] groups"
}

# Find the clock pins of each group
set scheduled {}
set groups {}
foreach {name settings} $skew_schedule {
    set pattern [dict get $settings instances]
    set pins {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            set pin [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [dict get $settings pin]"]]
            lappend pins $pin
            dict set scheduled $pin $name
        }
    }
    lappend groups [dict merge $settings [list name $name members $pins]]
}

# Measure the arrival at every sink of each clock
# An arrival is the midpoint of the rising edge's early and late arrival, as
# the port budgets count it. Clock gates are part of the tree, not its sinks.
set arrivals {}
set means {}
foreach clock {clk_core clk_csr clk_fab} {
    set free {}
    set registers {}
    set unclocked {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            lappend unclocked $name
            continue
        }
        set arrival [expr {($early + $late) / 2.0}]
        dict set arrivals $name $arrival
        if {![string match fakeram* [get_property $cell ref_name]]} {
            lappend registers $arrival
        }
        if {![dict exists $scheduled $name]} {
            lappend free [list $name $arrival]
        }
    }
    if {[llength $unclocked]} {
        puts "clocks: FAIL $clock has no arrival at [llength $unclocked] sinks, among them [lindex $unclocked 0]"
        lappend failures "$clock arrivals"
    }
    if {![llength $free]} {
        puts "clocks: FAIL $clock reaches no register"
        lappend failures "$clock sinks"
        continue
    }
    set free [lsort -real -index 1 $free]
    lassign [lindex $free 0] earliest_pin earliest
    lassign [lindex $free end] latest_pin latest
    set mean [expr {[tcl::mathop::+ 0.0 {*}$registers] / max(1, [llength $registers])}]
    dict set means $clock $mean
    puts [format "clocks: %s %d unscheduled sinks, arrival %.1f to %.1f ps, mean %.1f over %d registers" \
              $clock [llength $free] $earliest $latest $mean [llength $registers]]
    puts "clocks: $clock earliest $earliest_pin"
    puts "clocks: $clock latest $latest_pin"

    # Judge insertion and skew at the slow corner, report them at the fast one
    set skew [expr {$latest - $earliest}]
    set figures [list insertion $latest $insertion_limit "unscheduled skew" $skew $skew_limit]
    if {$clock eq "clk_csr"} {
        set figures [list "unscheduled skew" $skew $skew_limit]
    }
    foreach {figure value limit} $figures {
        if {$corner ne "ss"} {
            set verdict report
        } elseif {$value <= $limit} {
            set verdict pass
        } else {
            set verdict FAIL
            lappend failures "$clock $figure"
        }
        puts [format "clocks: %-6s %s %s %.1f ps, limit %.0f at ss" $verdict $clock $figure $value $limit]
    }
}

# Hold each scheduled group to its offset
foreach group $groups {
    set name [dict get $group name]
    set clock [dict get $group clock]
    set offset [dict get $group offset]
    set members [dict get $group members]
    if {![llength $members] || ![dict exists $means $clock]} {
        puts "clocks: FAIL group $name matches no clock pin of $clock"
        lappend failures "group $name"
        continue
    }
    set clocked {}
    set unclocked {}
    foreach pin $members {
        if {[dict exists $arrivals $pin]} {
            lappend clocked [dict get $arrivals $pin]
        } else {
            lappend unclocked $pin
        }
    }
    if {[llength $unclocked]} {
        puts "clocks: FAIL group $name has [llength $unclocked] of [llength $members] pins without $clock, among them [lindex $unclocked 0]"
        lappend failures "group $name"
        if {![llength $clocked]} {
            continue
        }
    }
    set low [tcl::mathfunc::min {*}$clocked]
    set high [tcl::mathfunc::max {*}$clocked]
    set sum [tcl::mathop::+ 0.0 {*}$clocked]
    set mean [dict get $means $clock]
    set error [expr {max(abs($low - $mean - $offset), abs($high - $mean - $offset))}]
    if {$corner ne "ss"} {
        set verdict report
    } elseif {$error <= $schedule_tolerance} {
        set verdict pass
    } else {
        set verdict FAIL
        lappend failures "group $name"
    }
    set average [expr {$sum / [llength $clocked]}]
    puts [format "clocks: %-6s group %s (%s, %d pins) offset %+.0f ps, achieved %+.1f to %+.1f, mean %+.1f (arrival %.1f to %.1f ps, mean %.1f), worst error %.1f, tolerance %.0f at ss" \
              $verdict $name $clock [llength $members] $offset [expr {$low - $mean}] [expr {$high - $mean}] \
              [expr {$average - $mean}] $low $high $average $error $schedule_tolerance]
}

set failures [lsort -unique $failures]
if {[llength $failures]} {
    puts "clocks: FAIL at $corner, [llength $failures] missed: [join $failures {, }]"
    exit 1
}
if {$corner ne "ss"} {
    puts "clocks: figures at $corner reported, not judged"
} else {
    puts "clocks: PASS at $corner"
}
