name,figure,value
toulonet_pud,bench_cycles_per_crossing,24
toulonet_pud,bench_latency_cycles,57
toulonet_pud,bench_release_latency_cycles,42
toulonet_pud,cell_area_um2,17852.5
toulonet_pud,core_area_um2,39636
toulonet_pud,die_area_um2,41990.4
toulonet_pud,excepted_endpoints,12737
toulonet_pud,exceptions,15
toulonet_pud,hold_slack_ns,0.002695
toulonet_pud,max_delays_ns,0.6
toulonet_pud,period_ns,1.0396
toulonet_pud,power_mw,90.3141
toulonet_pud,setup_slack_ns,0.010126
toulonet_pud,synth_cells,118285
toulonet_pud,timed_endpoints,57050
toulonet_pud,wire_length_um,1.00721e+06
toulonet_pud_lane_enable,bench_cycles_per_crossing,24
toulonet_pud_lane_enable,bench_latency_cycles,56
toulonet_pud_lane_enable,bench_release_latency_cycles,42
toulonet_pud_lane_enable,cell_area_um2,17907.2
toulonet_pud_lane_enable,core_area_um2,39636
toulonet_pud_lane_enable,die_area_um2,41990.4
toulonet_pud_lane_enable,excepted_endpoints,12780
toulonet_pud_lane_enable,exceptions,15
toulonet_pud_lane_enable,hold_slack_ns,0.002695
toulonet_pud_lane_enable,max_delays_ns,0.6
toulonet_pud_lane_enable,period_ns,1.0396
toulonet_pud_lane_enable,power_mw,90.4026
toulonet_pud_lane_enable,setup_slack_ns,0.010129
toulonet_pud_lane_enable,synth_cells,118536
toulonet_pud_lane_enable,timed_endpoints,57222
toulonet_pud_lane_enable,wire_length_um,1.01445e+06
