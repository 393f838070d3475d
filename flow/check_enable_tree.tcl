# Slew of the scan enable tree
# The SDC holds scan_en at a constant in both modes, so the timer leaves the
# tree out of its slew checks and repair never sees it. With the case lifted in
# mode func, every pin on the tree's nets is read at the slow corner against
# ENABLE_TREE_SLEW_LIMIT (ps), and the script stops the flow if one is over.
# Parasitics must be estimated or read before it runs.

set enable_limit $::env(ENABLE_TREE_SLEW_LIMIT)
unset_case_analysis [get_ports scan_en]

# Read every pin of the tree's nets
set enable_worst 0.0
set enable_worst_pin ""
set enable_over 0
set enable_pins 0
set enable_levels [dict create]
foreach net [get_nets -quiet {scan_en scan_en_tree*}] {
    set level [regsub {^(l[0-9]+|tile|column|side)_.*$} [regsub {^scan_en_tree_net_} [get_name $net] {}] {\1}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        incr enable_pins
        if {![dict exists $enable_levels $level] || $slew > [dict get $enable_levels $level]} {
            dict set enable_levels $level $slew
        }
        if {$slew > $enable_worst} {
            set enable_worst $slew
            set enable_worst_pin [get_full_name $pin]
        }
        if {$slew > $enable_limit} {
            puts [format "enable tree: %-40s %6.1f ps, over %s ps" [get_full_name $pin] $slew $enable_limit]
            incr enable_over
        }
    }
}
set_case_analysis 0 [get_ports scan_en]

# Report the worst pin of each level
dict for {level slew} $enable_levels {
    puts [format "enable tree: %-12s worst input slew %6.1f ps" $level $slew]
}
if {$enable_pins == 0} {
    error "enable tree: no pins found on the scan enable nets"
}
puts [format "enable tree: %d pins, worst %.1f ps at %s, limit %s ps" $enable_pins $enable_worst $enable_worst_pin $enable_limit]
if {$enable_over > 0} {
    error "enable tree: $enable_over pins over $enable_limit ps"
}
