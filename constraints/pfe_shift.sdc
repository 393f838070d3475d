# Ecossaise-PFE, mode shift
# Times in ps, capacitances in fF.

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# The clock muxes pass scan_clk to every domain.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts, the slot clock gates are open and the SRAM enables are held off.
set_case_analysis 1 [get_ports scan_en]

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

# Port budgets, every port against scan_clk
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {in_* rr_in_* eg_* csr_* pfail_req rst_* test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
