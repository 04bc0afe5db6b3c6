name,figure,value
cascavel,bench_bist_cycles,7351
cascavel,bench_cycles_per_sample,8
cascavel,bench_trigger_latency_cycles,33
cascavel,bench_trigger_latency_spread_cycles,0
cascavel,cell_area_um2,3519.03
cascavel,core_area_um2,12367.2
cascavel,die_area_um2,57644.4
cascavel,excepted_endpoints,456
cascavel,exceptions,24
cascavel,hold_slack_ns,0.005355
cascavel,max_delays_ns,9
cascavel,period_ns,1
cascavel,power_mw,104.401
cascavel,setup_slack_ns,0.023399
cascavel,synth_cells,18741
cascavel,timed_endpoints,43945
cascavel,wire_length_um,238892
cascavel-eco,bench_bist_cycles,7351
cascavel-eco,bench_cycles_per_sample,8
cascavel-eco,bench_trigger_latency_cycles,33
cascavel-eco,bench_trigger_latency_spread_cycles,0
cascavel-eco,cell_area_um2,3520.57
cascavel-eco,core_area_um2,12367.2
cascavel-eco,die_area_um2,57644.4
cascavel-eco,excepted_endpoints,456
cascavel-eco,exceptions,24
cascavel-eco,hold_slack_ns,0.005385
cascavel-eco,max_delays_ns,9
cascavel-eco,period_ns,1
cascavel-eco,power_mw,104.403
cascavel-eco,setup_slack_ns,0.023397
cascavel-eco,synth_cells,18699
cascavel-eco,timed_endpoints,43954
cascavel-eco,wire_length_um,240081
echo_partition,bench_bist_cycles,7351
echo_partition,bench_cycles_per_sample,8
echo_partition,bench_trigger_latency_cycles,33
echo_partition,bench_trigger_latency_spread_cycles,0
echo_partition,cell_area_um2,3886.12
echo_partition,core_area_um2,13143.2
echo_partition,die_area_um2,13392.1
echo_partition,excepted_endpoints,12
echo_partition,exceptions,10
echo_partition,hold_slack_ns,0.015972
echo_partition,period_ns,1
echo_partition,power_mw,21.9897
echo_partition,setup_slack_ns,0.020339
echo_partition,synth_cells,19925
echo_partition,timed_endpoints,55397
echo_partition,wire_length_um,114812
