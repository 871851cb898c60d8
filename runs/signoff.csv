name,figure,value
guastalla_ec,bench_cycles_per_sample,11
guastalla_ec,bench_latency_cycles,18
guastalla_ec,cell_area_um2,6585.01
guastalla_ec,core_area_um2,12688.2
guastalla_ec,die_area_um2,13209
guastalla_ec,excepted_endpoints,4880
guastalla_ec,exceptions,16
guastalla_ec,hold_slack_ns,0.007738
guastalla_ec,max_delays_ns,6.88778
guastalla_ec,period_ns,0.887784
guastalla_ec,power_mw,43.8092
guastalla_ec,setup_slack_ns,0.036854
guastalla_ec,synth_cells,44864
guastalla_ec,timed_endpoints,22230
guastalla_ec,wire_length_um,280775
output_saturation,bench_cycles_per_sample,11
output_saturation,bench_latency_cycles,18
output_saturation,cell_area_um2,6627.16
output_saturation,core_area_um2,12688.2
output_saturation,die_area_um2,13209
output_saturation,excepted_endpoints,4920
output_saturation,exceptions,16
output_saturation,hold_slack_ns,0.009129
output_saturation,max_delays_ns,6.88778
output_saturation,period_ns,0.887784
output_saturation,power_mw,43.8512
output_saturation,setup_slack_ns,0.031475
output_saturation,synth_cells,44751
output_saturation,timed_endpoints,22304
output_saturation,wire_length_um,292710
