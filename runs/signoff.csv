name,figure,value
pfe,bench_intake_gbps,38.39
pfe,bench_payload_gbps,38.165
pfe,bench_slots,6
pfe,cell_area_um2,17063.5
pfe,core_area_um2,92889.2
pfe,die_area_um2,95560.5
pfe,excepted_endpoints,1144
pfe,exceptions,13
pfe,hold_slack_ns,0.007849
pfe,intake_share,0.99974
pfe,max_delays_ns,1.73929
pfe,period_ns,0.714286
pfe,power_mw,292.659
pfe,setup_slack_ns,0.015726
pfe,synth_cells,83665
pfe,timed_endpoints,106428
pfe,wire_length_um,1.67012e+06
