# Timing model read back

set design pfe

# Read the model and place it in a wrapper with the block's ports
read_liberty $::env(LIBERTY)
if {[get_lib_cells -quiet */$design] eq ""} {
    puts "handoff: FAIL $::env(LIBERTY) has no cell $design"
    exit 1
}
read_verilog $::env(WRAPPER)
link_design ${design}_model_top

# Check that every port of the netlist is a pin of the model
set missing {}
set ports [open $::env(PORTS)]
while {[gets $ports line] >= 0} {
    set name [lindex $line 1]
    if {[get_pins -quiet u_block/$name] eq ""} {
        lappend missing $name
    }
}
close $ports
if {[llength $missing]} {
    puts "handoff: FAIL $::env(LIBERTY) lacks [llength $missing] ports: [lrange $missing 0 9]"
    exit 1
}
puts "handoff: $::env(LIBERTY) has cell $design with every port"

# Time the model at the flat arrivals
read_sdc $::env(BUDGETS)
set timing [open $::env(TIMING) w]
puts $timing "# port direction clock slack_max slack_min arrival_late arrival_early"
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set slack_max [get_property $port slack_max]
    set slack_min [get_property $port slack_min]
    with_output_to_variable text [list report_arrival -digits 3 $port]
    set found 0
    foreach {- clock rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        set lates [lsearch -all -inline -regexp [list $rise_late $fall_late] {^-?[0-9.]+$}]
        set earlies [lsearch -all -inline -regexp [list $rise_early $fall_early] {^-?[0-9.]+$}]
        if {![llength $lates] || ![llength $earlies]} continue
        set late [tcl::mathfunc::max {*}$lates]
        set early [tcl::mathfunc::min {*}$earlies]
        puts $timing "$name $direction $clock $slack_max $slack_min $late $early"
        set found 1
    }
    if {!$found} {
        puts $timing "$name $direction - $slack_max $slack_min - -"
    }
}
close $timing
puts "handoff: wrote $::env(TIMING)"
