name,figure,value
chowan_dnr-base,bench_cycles,20617
chowan_dnr-base,bench_latency_cycles,52
chowan_dnr-base,bench_pixels_per_cycle,2
chowan_dnr-base,bench_power_end_ns,178517
chowan_dnr-base,bench_power_start_ns,36502.5
chowan_dnr-base,cell_area_um2,1.00463e+06
chowan_dnr-base,core_area_um2,3.80334e+06
chowan_dnr-base,die_area_um2,3.89413e+06
chowan_dnr-base,excepted_endpoints,2432
chowan_dnr-base,exceptions,12
chowan_dnr-base,hold_slack_ns,0.041897
chowan_dnr-base,max_delays_ns,8.695
chowan_dnr-base,period_ns,8.695
chowan_dnr-base,power_mw,81.6771
chowan_dnr-base,setup_slack_ns,0.092824
chowan_dnr-base,synth_cells,83718
chowan_dnr-base,timed_endpoints,24547
chowan_dnr-base,wire_length_um,6.20594e+06
chowan_dnr-eco,bench_cycles,20617
chowan_dnr-eco,bench_latency_cycles,52
chowan_dnr-eco,bench_pixels_per_cycle,2
chowan_dnr-eco,bench_power_end_ns,178517
chowan_dnr-eco,bench_power_start_ns,36502.5
chowan_dnr-eco,cell_area_um2,978911
chowan_dnr-eco,core_area_um2,3.80334e+06
chowan_dnr-eco,die_area_um2,3.89413e+06
chowan_dnr-eco,excepted_endpoints,2432
chowan_dnr-eco,exceptions,12
chowan_dnr-eco,hold_slack_ns,0.06053
chowan_dnr-eco,max_delays_ns,8.333
chowan_dnr-eco,period_ns,8.333
chowan_dnr-eco,power_mw,84.8128
chowan_dnr-eco,setup_slack_ns,0.012405
chowan_dnr-eco,synth_cells,83718
chowan_dnr-eco,timed_endpoints,24547
chowan_dnr-eco,wire_length_um,6.07818e+06
