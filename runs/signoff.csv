name,figure,value
pfe,bench_intake_gbps,38.39
pfe,bench_payload_gbps,38.165
pfe,bench_slots,6
pfe,cell_area_um2,17125.7
pfe,core_area_um2,92889.2
pfe,die_area_um2,95560.5
pfe,excepted_endpoints,1144
pfe,exceptions,13
pfe,hold_slack_ns,0.007234
pfe,intake_share,0.99974
pfe,max_delays_ns,1.73929
pfe,period_ns,0.714286
pfe,power_mw,296.095
pfe,setup_slack_ns,0.002459
pfe,synth_cells,84157
pfe,timed_endpoints,106440
pfe,wire_length_um,1.81627e+06
