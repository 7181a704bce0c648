name,figure,value
corvallis_bsic,bench_burst_cycles,3295
corvallis_bsic,bench_latency_cycles,210
corvallis_bsic,bench_wait_cycles,612
corvallis_bsic,cell_area_um2,817204
corvallis_bsic,core_area_um2,1.96593e+06
corvallis_bsic,die_area_um2,2.0154e+06
corvallis_bsic,excepted_endpoints,11565
corvallis_bsic,exceptions,26
corvallis_bsic,hold_slack_ns,0.116772
corvallis_bsic,max_delays_ns,8.695
corvallis_bsic,period_ns,8.695
corvallis_bsic,power_mw,21.925
corvallis_bsic,setup_slack_ns,1.22727
corvallis_bsic,synth_cells,43539
corvallis_bsic,timed_endpoints,34114
corvallis_bsic,wire_length_um,2.29689e+06
