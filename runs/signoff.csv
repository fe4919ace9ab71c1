name,figure,value
srr_rx,bench_cycles,14413
srr_rx,bench_fold_cycles,53
srr_rx,bench_msps,548.02
srr_rx,bench_result_latency_cycles,243
srr_rx,cell_area_um2,556700
srr_rx,core_area_um2,1.66415e+06
srr_rx,die_area_um2,1.70471e+06
srr_rx,excepted_endpoints,7906
srr_rx,exceptions,10
srr_rx,hold_slack_ns,0.049361
srr_rx,max_delays_ns,7.299
srr_rx,period_ns,7.299
srr_rx,power_mw,20.4634
srr_rx,setup_slack_ns,0.645118
srr_rx,synth_cells,35958
srr_rx,timed_endpoints,24736
srr_rx,wire_length_um,1.62604e+06
srr_rx-eco1,bench_cycles,14516
srr_rx-eco1,bench_fold_cycles,53
srr_rx-eco1,bench_msps,548.02
srr_rx-eco1,bench_result_latency_cycles,243
srr_rx-eco1,cell_area_um2,550549
srr_rx-eco1,core_area_um2,1.66415e+06
srr_rx-eco1,die_area_um2,1.70471e+06
srr_rx-eco1,excepted_endpoints,7834
srr_rx-eco1,exceptions,10
srr_rx-eco1,hold_slack_ns,0.044193
srr_rx-eco1,max_delays_ns,7.299
srr_rx-eco1,period_ns,7.299
srr_rx-eco1,power_mw,19.6652
srr_rx-eco1,setup_slack_ns,0.374512
srr_rx-eco1,synth_cells,35574
srr_rx-eco1,timed_endpoints,24501
srr_rx-eco1,wire_length_um,1.6193e+06
