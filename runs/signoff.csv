name,figure,value
pfe,bench_intake_gbps,38.39
pfe,bench_payload_gbps,38.165
pfe,bench_slots,6
pfe,cell_area_um2,17125.1
pfe,core_area_um2,92889.2
pfe,die_area_um2,95560.5
pfe,excepted_endpoints,1144
pfe,exceptions,13
pfe,hold_slack_ns,0.008117
pfe,intake_share,0.99974
pfe,max_delays_ns,1.73929
pfe,period_ns,0.714286
pfe,power_mw,295.813
pfe,setup_slack_ns,0.018865
pfe,synth_cells,83665
pfe,timed_endpoints,106428
pfe,wire_length_um,1.75608e+06
