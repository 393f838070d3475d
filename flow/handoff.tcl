# Hand-off views of one corner

set corner $::env(CORNER)
set out $::env(OUT)
set design pfe
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the corner's libraries and the final database
foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(DATABASE)

# Extract the routed wires
# The platform's rules hold one model, so both corners get the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
puts "handoff: wrote $out/${design}_$corner.spef"

# Write the timing model of mode func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "handoff: wrote $out/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "handoff: wrote $out/$design.lef"
}

# Record the flat timing of every data port under the same constraints
# Arrivals count from the ideal edge at the clock pin, so that the model,
# which has no clock tree, can be given the same budgets.
set flat_file $::env(FLAT)
set flat [open $flat_file w]
puts $flat "# port direction clock slack_max slack_min arrival_late arrival_early"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_csr clk_fab scan_clk}} continue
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
        puts $flat "$name $direction $clock $slack_max $slack_min $late $early"
        set found 1
    }
    if {!$found} {
        puts $flat "$name $direction - $slack_max $slack_min - -"
    }
}
close $flat
puts "handoff: wrote $flat_file"
