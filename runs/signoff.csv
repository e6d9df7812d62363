name,figure,value
hongze_caf,bench_cycles_per_hypothesis,12557
hongze_caf,bench_last_cycles,12550
hongze_caf,bench_workload_end_ns,3.05631e+06
hongze_caf,bench_workload_start_ns,495303
hongze_caf,cell_area_um2,527726
hongze_caf,core_area_um2,5.19525e+06
hongze_caf,die_area_um2,5.2934e+06
hongze_caf,excepted_endpoints,2020
hongze_caf,exceptions,14
hongze_caf,hold_slack_ns,0.070113
hongze_caf,max_delays_ns,12
hongze_caf,period_ns,12
hongze_caf,power_mw,112.28
hongze_caf,setup_slack_ns,0.486745
hongze_caf,synth_cells,40010
hongze_caf,timed_endpoints,31235
hongze_caf,wire_length_um,2.59115e+06
hongze_caf_bu2,bench_cycles_per_hypothesis,7445
hongze_caf_bu2,bench_last_cycles,7438
hongze_caf_bu2,bench_workload_end_ns,1.82939e+06
hongze_caf_bu2,bench_workload_start_ns,311122
hongze_caf_bu2,cell_area_um2,663636
hongze_caf_bu2,core_area_um2,5.43042e+06
hongze_caf_bu2,die_area_um2,5.53075e+06
hongze_caf_bu2,excepted_endpoints,2062
hongze_caf_bu2,exceptions,14
hongze_caf_bu2,hold_slack_ns,0.085811
hongze_caf_bu2,max_delays_ns,12
hongze_caf_bu2,period_ns,12
hongze_caf_bu2,power_mw,137.588
hongze_caf_bu2,setup_slack_ns,0.403737
hongze_caf_bu2,synth_cells,50696
hongze_caf_bu2,timed_endpoints,36503
hongze_caf_bu2,wire_length_um,3.64434e+06
hongze_caf_bu2_eco1,bench_cycles_per_hypothesis,7445
hongze_caf_bu2_eco1,bench_last_cycles,7438
hongze_caf_bu2_eco1,bench_workload_end_ns,1.82939e+06
hongze_caf_bu2_eco1,bench_workload_start_ns,311122
hongze_caf_bu2_eco1,cell_area_um2,663640
hongze_caf_bu2_eco1,core_area_um2,5.43042e+06
hongze_caf_bu2_eco1,die_area_um2,5.53075e+06
hongze_caf_bu2_eco1,excepted_endpoints,2060
hongze_caf_bu2_eco1,exceptions,14
hongze_caf_bu2_eco1,hold_slack_ns,0.085811
hongze_caf_bu2_eco1,max_delays_ns,12
hongze_caf_bu2_eco1,period_ns,12
hongze_caf_bu2_eco1,power_mw,137.588
hongze_caf_bu2_eco1,setup_slack_ns,0.403737
hongze_caf_bu2_eco1,synth_cells,50983
hongze_caf_bu2_eco1,timed_endpoints,36501
hongze_caf_bu2_eco1,wire_length_um,3.64435e+06
hongze_caf_bu2_power,bench_cycles_per_hypothesis,7445
hongze_caf_bu2_power,bench_last_cycles,7438
hongze_caf_bu2_power,bench_workload_end_ns,1.82939e+06
hongze_caf_bu2_power,bench_workload_start_ns,311122
hongze_caf_bu2_power,cell_area_um2,737890
hongze_caf_bu2_power,core_area_um2,5.43042e+06
hongze_caf_bu2_power,die_area_um2,5.53075e+06
hongze_caf_bu2_power,energy_per_hypothesis_nj,10739.9
hongze_caf_bu2_power,excepted_endpoints,2062
hongze_caf_bu2_power,exceptions,14
hongze_caf_bu2_power,hold_slack_ns,0.082535
hongze_caf_bu2_power,max_delays_ns,12
hongze_caf_bu2_power,period_ns,12
hongze_caf_bu2_power,power_mw,120.213
hongze_caf_bu2_power,setup_slack_ns,0.204096
hongze_caf_bu2_power,synth_cells,51258
hongze_caf_bu2_power,timed_endpoints,36747
hongze_caf_bu2_power,wire_length_um,3.7515e+06
hongze_caf_eco1,bench_cycles_per_hypothesis,12557
hongze_caf_eco1,bench_last_cycles,12550
hongze_caf_eco1,bench_workload_end_ns,3.05631e+06
hongze_caf_eco1,bench_workload_start_ns,495303
hongze_caf_eco1,cell_area_um2,528055
hongze_caf_eco1,core_area_um2,5.19525e+06
hongze_caf_eco1,die_area_um2,5.2934e+06
hongze_caf_eco1,excepted_endpoints,2026
hongze_caf_eco1,exceptions,14
hongze_caf_eco1,hold_slack_ns,0.070112
hongze_caf_eco1,max_delays_ns,12
hongze_caf_eco1,period_ns,12
hongze_caf_eco1,power_mw,112.298
hongze_caf_eco1,setup_slack_ns,0.487178
hongze_caf_eco1,synth_cells,40160
hongze_caf_eco1,timed_endpoints,31253
hongze_caf_eco1,wire_length_um,2.59581e+06
hongze_caf_eco2,bench_cycles_per_hypothesis,12557
hongze_caf_eco2,bench_last_cycles,12550
hongze_caf_eco2,bench_workload_end_ns,3.05631e+06
hongze_caf_eco2,bench_workload_start_ns,495303
hongze_caf_eco2,cell_area_um2,528055
hongze_caf_eco2,core_area_um2,5.19525e+06
hongze_caf_eco2,die_area_um2,5.2934e+06
hongze_caf_eco2,excepted_endpoints,2026
hongze_caf_eco2,exceptions,14
hongze_caf_eco2,hold_slack_ns,0.070112
hongze_caf_eco2,max_delays_ns,12
hongze_caf_eco2,period_ns,12
hongze_caf_eco2,power_mw,112.298
hongze_caf_eco2,setup_slack_ns,0.487178
hongze_caf_eco2,synth_cells,40160
hongze_caf_eco2,timed_endpoints,31253
hongze_caf_eco2,wire_length_um,2.59581e+06
hongze_caf_eco3,bench_cycles_per_hypothesis,12557
hongze_caf_eco3,bench_last_cycles,12550
hongze_caf_eco3,bench_workload_end_ns,3.05631e+06
hongze_caf_eco3,bench_workload_start_ns,495303
hongze_caf_eco3,cell_area_um2,528132
hongze_caf_eco3,core_area_um2,5.19525e+06
hongze_caf_eco3,die_area_um2,5.2934e+06
hongze_caf_eco3,excepted_endpoints,2030
hongze_caf_eco3,exceptions,14
hongze_caf_eco3,hold_slack_ns,0.070112
hongze_caf_eco3,max_delays_ns,12
hongze_caf_eco3,period_ns,12
hongze_caf_eco3,power_mw,112.297
hongze_caf_eco3,setup_slack_ns,0.487175
hongze_caf_eco3,synth_cells,40014
hongze_caf_eco3,timed_endpoints,31263
hongze_caf_eco3,wire_length_um,2.59607e+06
hongze_caf_eco4,bench_cycles_per_hypothesis,12557
hongze_caf_eco4,bench_last_cycles,12550
hongze_caf_eco4,bench_workload_end_ns,3.05631e+06
hongze_caf_eco4,bench_workload_start_ns,495303
hongze_caf_eco4,cell_area_um2,528135
hongze_caf_eco4,core_area_um2,5.19525e+06
hongze_caf_eco4,die_area_um2,5.2934e+06
hongze_caf_eco4,excepted_endpoints,2028
hongze_caf_eco4,exceptions,14
hongze_caf_eco4,hold_slack_ns,0.070112
hongze_caf_eco4,max_delays_ns,12
hongze_caf_eco4,period_ns,12
hongze_caf_eco4,power_mw,112.297
hongze_caf_eco4,setup_slack_ns,0.487177
hongze_caf_eco4,synth_cells,40087
hongze_caf_eco4,timed_endpoints,31261
hongze_caf_eco4,wire_length_um,2.59607e+06
