# Guastalla-EC limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# IR-drop assumption for the macros
[power]
macro_mw = { fakeram_32x46 = 1.5, fakeram7_256x32 = 0.5 }

# core clock, 1.1264 GHz, setup uncertainty 3% of the period
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.887784
uncertainty_ns = [0.008, 0.026634]

# configuration clock, 50 MHz
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# received samples from the nearby down-converter
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

# references over the distant transmit path
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

# cancelled output
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# register port, 40% of the configuration clock period
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# sustained throughput: one output sample every 11 cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 11.0

# received-sample register to output register
[[goal]]
figure = "bench_latency_cycles"
max = 20.0

# outline fixed at RTL freeze: core from 54% starting utilization of the frozen synthesized area
# (5,700 um2 of cells and 1,111 um2 of macros over 0.54, whole rows, 2:1), with a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 13210.0
