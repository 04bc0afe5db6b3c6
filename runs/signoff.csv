name,figure,value
cascavel,bench_bist_cycles,7351
cascavel,bench_cycles_per_sample,8
cascavel,bench_trigger_latency_cycles,33
cascavel,bench_trigger_latency_spread_cycles,0
cascavel,cell_area_um2,3506.26
cascavel,core_area_um2,12367.2
cascavel,die_area_um2,57644.4
cascavel,excepted_endpoints,456
cascavel,exceptions,25
cascavel,hold_slack_ns,0.006037
cascavel,max_delays_ns,9
cascavel,period_ns,1
cascavel,power_mw,104.597
cascavel,setup_slack_ns,0.02566
cascavel,synth_cells,18617
cascavel,timed_endpoints,38999
cascavel,wire_length_um,239872
cascavel-eco,bench_bist_cycles,7351
cascavel-eco,bench_cycles_per_sample,8
cascavel-eco,bench_trigger_latency_cycles,33
cascavel-eco,bench_trigger_latency_spread_cycles,0
cascavel-eco,cell_area_um2,3513.18
cascavel-eco,core_area_um2,12367.2
cascavel-eco,die_area_um2,57644.4
cascavel-eco,excepted_endpoints,456
cascavel-eco,exceptions,25
cascavel-eco,hold_slack_ns,0.005705
cascavel-eco,max_delays_ns,9
cascavel-eco,period_ns,1
cascavel-eco,power_mw,104.6
cascavel-eco,setup_slack_ns,0.025655
cascavel-eco,synth_cells,18520
cascavel-eco,timed_endpoints,39007
cascavel-eco,wire_length_um,241848
echo_partition,bench_bist_cycles,7351
echo_partition,bench_cycles_per_sample,8
echo_partition,bench_trigger_latency_cycles,33
echo_partition,bench_trigger_latency_spread_cycles,0
echo_partition,cell_area_um2,3902.42
echo_partition,core_area_um2,13143.2
echo_partition,die_area_um2,13392.1
echo_partition,excepted_endpoints,12
echo_partition,exceptions,11
echo_partition,hold_slack_ns,0.015217
echo_partition,period_ns,1
echo_partition,power_mw,22.077
echo_partition,setup_slack_ns,0.023713
echo_partition,synth_cells,20367
echo_partition,timed_endpoints,49396
echo_partition,wire_length_um,109509
