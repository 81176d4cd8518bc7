name,figure,value
echo_canceller,bench_latency_cycles,4
echo_canceller,bench_transform_cycles,15173
echo_canceller,cell_area_um2,11056.2
echo_canceller,core_area_um2,50407.1
echo_canceller,die_area_um2,52488
echo_canceller,excepted_endpoints,0
echo_canceller,exceptions,2
echo_canceller,hold_slack_ns,0.010807
echo_canceller,period_ns,0.976562
echo_canceller,power_mw,71.4042
echo_canceller,setup_slack_ns,0.007674
echo_canceller,synth_cells,76020
echo_canceller,timed_endpoints,34742
echo_canceller,wire_length_um,600010
