name,figure,value
seu,bench_bist_cycles,2567
seu,bench_bytes_per_cycle,32
seu,bench_result_latency_cycles,7
seu,bench_retry_latency_cycles,15
seu,cell_area_um2,11217.4
seu,core_area_um2,35995.4
seu,die_area_um2,37605.3
seu,excepted_endpoints,426
seu,exceptions,17
seu,hold_slack_ns,0.008636
seu,max_delays_ns,5.302
seu,period_ns,0.851
seu,power_mw,84.9355
seu,setup_slack_ns,0.026346
seu,synth_cells,63160
seu,timed_endpoints,99868
seu,wire_length_um,832587
seu-eco1,bench_bist_cycles,2567
seu-eco1,bench_bytes_per_cycle,32
seu-eco1,bench_result_latency_cycles,7
seu-eco1,bench_retry_latency_cycles,15
seu-eco1,cell_area_um2,11612.4
seu-eco1,core_area_um2,35995.4
seu-eco1,die_area_um2,37605.3
seu-eco1,excepted_endpoints,426
seu-eco1,exceptions,17
seu-eco1,hold_slack_ns,0.007162
seu-eco1,max_delays_ns,5.302
seu-eco1,period_ns,0.851
seu-eco1,power_mw,88.5061
seu-eco1,setup_slack_ns,0.025544
seu-eco1,synth_cells,62951
seu-eco1,timed_endpoints,99840
seu-eco1,wire_length_um,872557
seu16,bench_bist_cycles,2567
seu16,bench_bytes_per_cycle,16
seu16,bench_result_latency_cycles,7
seu16,bench_retry_latency_cycles,15
seu16,cell_area_um2,6845.78
seu16,core_area_um2,20069.5
seu16,die_area_um2,21276.1
seu16,excepted_endpoints,426
seu16,exceptions,17
seu16,hold_slack_ns,0.00855
seu16,max_delays_ns,5.302
seu16,period_ns,0.851
seu16,power_mw,46.6604
seu16,setup_slack_ns,0.013132
seu16,synth_cells,39679
seu16,timed_endpoints,63359
seu16,wire_length_um,440914
