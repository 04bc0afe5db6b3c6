name,figure,value
cascavel,bench_bist_cycles,7351
cascavel,bench_cycles_per_sample,8
cascavel,bench_trigger_latency_cycles,33
cascavel,bench_trigger_latency_spread_cycles,0
cascavel,cell_area_um2,3755.08
cascavel,core_area_um2,21667
cascavel,die_area_um2,54419.6
cascavel,excepted_endpoints,456
cascavel,exceptions,25
cascavel,hold_slack_ns,0.016849
cascavel,max_delays_ns,9
cascavel,period_ns,1
cascavel,power_mw,136.061
cascavel,setup_slack_ns,0.066365
cascavel,synth_cells,18501
cascavel,timed_endpoints,38987
cascavel,wire_length_um,220323
echo_partition,bench_bist_cycles,7351
echo_partition,bench_cycles_per_sample,8
echo_partition,bench_trigger_latency_cycles,33
echo_partition,bench_trigger_latency_spread_cycles,0
echo_partition,cell_area_um2,3937.4
echo_partition,core_area_um2,12374.3
echo_partition,die_area_um2,12615.8
echo_partition,excepted_endpoints,12
echo_partition,exceptions,11
echo_partition,hold_slack_ns,0.018111
echo_partition,period_ns,1
echo_partition,power_mw,28.102
echo_partition,setup_slack_ns,0.034543
echo_partition,synth_cells,19942
echo_partition,timed_endpoints,49378
echo_partition,wire_length_um,110103
