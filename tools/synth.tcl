# Synthesis script for gatesyn
# Run by tools/tools.mk, which sets the SYNTH_* variables.

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner libraries, macros last
puts "synth: reading [llength $::env(SYNTH_LIBS)] libraries"
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Keep every RTL register, under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
puts "synth: reading [llength $::env(SYNTH_RTL)] sources, $::env(SYNTH_PARAMETERS)"
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters -ignore_assertions {*}$::env(SYNTH_RTL)

# Read the constraints of mode func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock muxes and the slot clock gates as instantiated
foreach pattern {u_mux_* g_slot*.u_slot.u_cg} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "synth: no instance matches $pattern"
    }
    set_dont_touch $cells
}

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and reports
write_netlist $::env(SYNTH_NETLIST)
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/checks.txt
puts "synth: wrote $::env(SYNTH_NETLIST)"
