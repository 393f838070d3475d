name,figure,value
pfe,bench_intake_gbps,38.381
pfe,bench_payload_gbps,38.157
pfe,bench_slots,6
pfe,cell_area_um2,17585.7
pfe,core_area_um2,92889.2
pfe,die_area_um2,95560.5
pfe,excepted_endpoints,1144
pfe,exceptions,13
pfe,hold_slack_ns,0.003182
pfe,intake_share,0.999505
pfe,max_delays_ns,1.73929
pfe,period_ns,0.714286
pfe,power_mw,294.238
pfe,setup_slack_ns,0.018993
pfe,synth_cells,89375
pfe,timed_endpoints,100856
pfe,wire_length_um,1.72712e+06
