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
