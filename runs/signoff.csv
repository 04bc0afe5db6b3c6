name,figure,value
echo_partition,bench_bist_cycles,7351
echo_partition,bench_cycles_per_sample,8
echo_partition,bench_trigger_latency_cycles,33
echo_partition,bench_trigger_latency_spread_cycles,0
echo_partition,cell_area_um2,3914.57
echo_partition,core_area_um2,12374.3
echo_partition,die_area_um2,12615.8
echo_partition,excepted_endpoints,12
echo_partition,exceptions,11
echo_partition,hold_slack_ns,0.015262
echo_partition,period_ns,1
echo_partition,power_mw,28.1587
echo_partition,setup_slack_ns,0.043279
echo_partition,synth_cells,19942
echo_partition,timed_endpoints,49378
echo_partition,wire_length_um,113464
