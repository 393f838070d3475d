# Clock arrivals at register pins
# An arrival is the rising edge's latency midway between early and late at one
# corner, as the port budgets count it.

proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock pins of a clock's registers, macros and clock gates aside
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Mean arrival over pins, skipping those the clock does not reach
proc mean_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $clock $corner]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {!$count} {
        error "clock arrival: $clock reaches none of [llength $pins] pins at $corner"
    }
    return [expr {$sum / $count}]
}

# Clock pins of a schedule group, by instance name without escapes
proc schedule_group_pins {settings} {
    set pattern [dict get $settings instances]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [dict get $settings pin]"]
        }
    }
    return $pins
}
