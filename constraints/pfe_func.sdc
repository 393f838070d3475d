# Ecossaise-PFE, mode func
# Times in ps, capacitances in fF.

# Clocks
create_clock -name clk_core -period 714.2857 [get_ports clk_core]
create_clock -name clk_fab -period 625 [get_ports clk_fab]

# clk_csr comes from the clk_core generator with aligned edges. Its period is
# exactly twice clk_core's, so that paths between the two are timed with one
# clk_core period and never against a 0.01 ps edge difference.
create_clock -name clk_csr -period 1428.5714 [get_ports clk_csr]

set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -setup 40 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_csr clk_fab}]

# Mode
# The clock muxes pass the functional clocks and every scan flop loads its data input.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in mode func, and the slot clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set csr_outside [at_mean_arrival clk_csr]
set fab_outside [at_mean_arrival clk_fab]

# Intake, west edge
set intake_inputs [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$core_outside -max 290 $intake_inputs
set_input_delay {*}$core_outside -min 0 $intake_inputs
set_output_delay {*}$core_outside -max 290 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Pass-through, west edge in and east edge out
set passthru_inputs [get_ports {rr_in_data[*] rr_in_side[*]}]
set passthru_outputs [get_ports {rr_out_data[*] rr_out_side[*]}]
set_input_delay {*}$fab_outside -max 310 $passthru_inputs
set_input_delay {*}$fab_outside -min 0 $passthru_inputs
set_output_delay {*}$fab_outside -max 310 $passthru_outputs
set_output_delay {*}$fab_outside -min 0 $passthru_outputs

# Egress, east edge
set egress_outputs [get_ports {eg_valid eg_data[*] eg_die[*] eg_kind[*] eg_last}]
set_input_delay {*}$fab_outside -max 280 [get_ports eg_ready]
set_input_delay {*}$fab_outside -min 0 [get_ports eg_ready]
set_output_delay {*}$fab_outside -max 280 $egress_outputs
set_output_delay {*}$fab_outside -min 0 $egress_outputs

# AXI4-Lite control port, north edge
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$csr_outside -max 780 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max 780 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Asynchronous inputs
# pfail_req and the resets enter two- and three-stage synchronizers on every
# clock. Their wires are bounded to well inside a clk_fab period so that each
# synchronizer sees a change within one cycle, and hold is not checked on them.
set async_inputs [get_ports {pfail_req rst_core_n rst_csr_n rst_fab_n}]
# Bound the wire from each asynchronous pin to its first synchronizer stage.
set_max_delay -ignore_clock_latency -from $async_inputs 400
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from $async_inputs

# Crossings between clk_core and clk_fab
# They pass only through the egress FIFO's Gray pointers and synchronizers and
# the reset synchronizers. The bound of one destination period keeps a pointer
# change from reaching its synchronizer later than the data word it guards.
# Bound core to fab crossings to one clk_fab period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] 625
# Bound fab to core crossings to one clk_core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] 714.2857
# Crossing clocks have no phase relation, so no hold check applies across them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Crossing clocks have no phase relation, so no hold check applies across them.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Scan ports
# In mode func scan_en is 0, so scan_in reaches only deselected scan inputs
# and is held static by the tester. It is bounded like the asynchronous inputs,
# because its chains start in every clock domain. scan_out carries the last flop
# of a chain, which no functional logic reads.
# Bound the wire from each scan input to the first flop of its chain.
set_max_delay -ignore_clock_latency -from [get_ports scan_in[*]] 400
# A static input has no hold relation to any clock.
set_false_path -hold -from [get_ports scan_in[*]]
set_output_delay {*}$core_outside 0 [get_ports scan_out[*]]
# scan_out is only observed by the tester in mode shift.
set_false_path -to [get_ports scan_out[*]]
