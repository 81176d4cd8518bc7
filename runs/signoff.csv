name,figure,value
echo_canceller,bench_latency_cycles,4
echo_canceller,bench_transform_cycles,15173
echo_canceller,cell_area_um2,12078.2
echo_canceller,core_area_um2,50407.1
echo_canceller,die_area_um2,52488
echo_canceller,excepted_endpoints,0
echo_canceller,exceptions,2
echo_canceller,hold_slack_ns,0.014208
echo_canceller,period_ns,0.976562
echo_canceller,power_mw,49.7883
echo_canceller,setup_slack_ns,0.022742
echo_canceller,synth_cells,79378
echo_canceller,timed_endpoints,41354
echo_canceller,wire_length_um,628213
echo_canceller_access_bound,bench_latency_cycles,4
echo_canceller_access_bound,bench_transform_cycles,15173
echo_canceller_access_bound,cell_area_um2,11075.7
echo_canceller_access_bound,core_area_um2,50407.1
echo_canceller_access_bound,die_area_um2,52488
echo_canceller_access_bound,excepted_endpoints,0
echo_canceller_access_bound,exceptions,2
echo_canceller_access_bound,hold_slack_ns,0.013413
echo_canceller_access_bound,period_ns,0.976562
echo_canceller_access_bound,power_mw,71.4371
echo_canceller_access_bound,setup_slack_ns,0.011102
echo_canceller_access_bound,synth_cells,75715
echo_canceller_access_bound,timed_endpoints,34794
echo_canceller_access_bound,wire_length_um,602803
