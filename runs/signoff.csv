name,figure,value
echo_dpd,bench_cancel_latency_cycles,4
echo_dpd,bench_dac_latency_cycles,4
echo_dpd,bench_samples_per_cycle,5
echo_dpd,bench_traffic_end_ns,14208
echo_dpd,bench_traffic_start_ns,67.488
echo_dpd,cell_area_um2,8110.45
echo_dpd,core_area_um2,18958.7
echo_dpd,die_area_um2,19712.2
echo_dpd,excepted_endpoints,2650
echo_dpd,exceptions,21
echo_dpd,hold_slack_ns,0.010763
echo_dpd,max_delays_ns,10.8889
echo_dpd,period_ns,0.8889
echo_dpd,power_mw,90.3158
echo_dpd,setup_slack_ns,0.027016
echo_dpd,synth_cells,53846
echo_dpd,timed_endpoints,15284
echo_dpd,wire_length_um,482672
