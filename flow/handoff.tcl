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
