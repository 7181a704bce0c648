name,figure,value
corvallis_bsic,bench_burst_cycles,3295
corvallis_bsic,bench_latency_cycles,210
corvallis_bsic,bench_wait_cycles,612
corvallis_bsic,cell_area_um2,820787
corvallis_bsic,core_area_um2,1.96593e+06
corvallis_bsic,die_area_um2,2.0154e+06
corvallis_bsic,excepted_endpoints,11443
corvallis_bsic,exceptions,26
corvallis_bsic,hold_slack_ns,0.120931
corvallis_bsic,max_delays_ns,8.695
corvallis_bsic,period_ns,8.695
corvallis_bsic,power_mw,21.9998
corvallis_bsic,setup_slack_ns,1.23289
corvallis_bsic,synth_cells,43787
corvallis_bsic,timed_endpoints,34008
corvallis_bsic,wire_length_um,2.33561e+06
corvallis_bsic_140,bench_burst_cycles,3295
corvallis_bsic_140,bench_latency_cycles,210
corvallis_bsic_140,bench_wait_cycles,612
corvallis_bsic_140,cell_area_um2,835143
corvallis_bsic_140,core_area_um2,1.96593e+06
corvallis_bsic_140,die_area_um2,2.0154e+06
corvallis_bsic_140,excepted_endpoints,11445
corvallis_bsic_140,exceptions,26
corvallis_bsic_140,hold_slack_ns,0.100909
corvallis_bsic_140,max_delays_ns,7.142
corvallis_bsic_140,period_ns,7.142
corvallis_bsic_140,power_mw,26.9361
corvallis_bsic_140,setup_slack_ns,0.239017
corvallis_bsic_140,synth_cells,44076
corvallis_bsic_140,timed_endpoints,34018
corvallis_bsic_140,wire_length_um,2.39147e+06
corvallis_bsic_compact,bench_burst_cycles,3295
corvallis_bsic_compact,bench_latency_cycles,210
corvallis_bsic_compact,bench_wait_cycles,612
corvallis_bsic_compact,cell_area_um2,821943
corvallis_bsic_compact,core_area_um2,1.66709e+06
corvallis_bsic_compact,die_area_um2,1.71267e+06
corvallis_bsic_compact,excepted_endpoints,11445
corvallis_bsic_compact,exceptions,26
corvallis_bsic_compact,hold_slack_ns,0.114554
corvallis_bsic_compact,max_delays_ns,8.695
corvallis_bsic_compact,period_ns,8.695
corvallis_bsic_compact,power_mw,21.945
corvallis_bsic_compact,setup_slack_ns,1.18941
corvallis_bsic_compact,synth_cells,43747
corvallis_bsic_compact,timed_endpoints,34018
corvallis_bsic_compact,wire_length_um,2.28111e+06
corvallis_bsic_eco1,bench_burst_cycles,3295
corvallis_bsic_eco1,bench_latency_cycles,210
corvallis_bsic_eco1,bench_wait_cycles,612
corvallis_bsic_eco1,cell_area_um2,820962
corvallis_bsic_eco1,core_area_um2,1.96593e+06
corvallis_bsic_eco1,die_area_um2,2.0154e+06
corvallis_bsic_eco1,excepted_endpoints,11445
corvallis_bsic_eco1,exceptions,26
corvallis_bsic_eco1,hold_slack_ns,0.120931
corvallis_bsic_eco1,max_delays_ns,8.695
corvallis_bsic_eco1,period_ns,8.695
corvallis_bsic_eco1,power_mw,21.9997
corvallis_bsic_eco1,setup_slack_ns,1.23289
corvallis_bsic_eco1,synth_cells,43747
corvallis_bsic_eco1,timed_endpoints,34018
corvallis_bsic_eco1,wire_length_um,2.33663e+06
