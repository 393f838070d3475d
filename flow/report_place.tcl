# Placed timing and utilization at the slow corner

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Worst setup slack of each clock
foreach clock {clk_core clk_csr clk_fab} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts "place: $clock worst setup slack $slack ps"
}
report_tns
report_design_area

# Failing endpoints of each clock, counted by the units at both ends
# A unit is the first level of the instance name, or the port.
foreach clock {clk_core clk_csr clk_fab} {
    set counts {}
    foreach path [find_timing_paths -path_group $clock -path_delay max -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $pin]
            lappend ends [lindex [split [string map {\\ ""} $name] ./] 0]
        }
        dict incr counts [join $ends " -> "]
    }
    foreach {ends count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts [format "place: %-8s %6d failing endpoints %s" $clock $count $ends]
    }
}

# Worst paths of each clock
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew}
