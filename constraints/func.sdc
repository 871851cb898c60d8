# Guastalla-EC functional mode

# Define the clocks
create_clock -name clk -period 887.784 [get_ports clk]
set_clock_uncertainty -setup 26.634 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
set_clock_uncertainty -setup 600 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Propagate them once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memory macros by 10% at every corner, because they have a typical view only.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
# Derate the macro checks early as well, which raises their hold time by the same 10%.
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# Fix the test inputs
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Hold scan_en low, so every flop takes its functional input and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
    # Hold scan_mode low, so the reset synchronizer outputs drive the core and the raw resets reach only their first stages.
    set_case_analysis 0 [get_ports scan_mode]
}

# Drive every port from a BUFx4 and load it with 4 fF, about a 20 um route and two receivers next door.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Budget the sample streams on clk
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 355 [get_ports rx_*]
set_input_delay {*}$core_clock -min 0 [get_ports rx_*]
set_input_delay {*}$core_clock -max 445 [get_ports ref_*]
set_input_delay {*}$core_clock -min 0 [get_ports ref_*]
set_output_delay {*}$core_clock -max 400 [get_ports out_*]
set_output_delay {*}$core_clock -min 0 [get_ports out_*]

# Budget the register port on cfg_clk, 40% of the period each way
set config_clock [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$config_clock -max 8000 $register_inputs
set_input_delay {*}$config_clock -min 0 $register_inputs
set_output_delay {*}$config_clock -max 8000 $register_outputs
set_output_delay {*}$config_clock -min 0 $register_outputs

# Budget the scan ports, 40% of the period each way
# Time chains 0 to 6 on clk and chain 7 on cfg_clk. The scan inputs stay timed here, since a flop checks its scan input whatever scan_en holds.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 355 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 355 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$config_clock -max 8000 [get_ports {scan_in[7]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_clock -max 8000 [get_ports {scan_out[7]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[7]}]

# Time scan_en and scan_mode as test inputs when the flow leaves them free
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay -clock clk 0 [get_ports {scan_en scan_mode}]
    # Bound the test inputs to 6 ns, what the tester leaves of the 10 ns shift period. They never switch at the clk rate.
    set_max_delay -ignore_clock_latency 6000 -from [get_ports {scan_en scan_mode}]
    # Cut hold on the test inputs, because both sign-off modes hold them constant.
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# Bound the clock domain crossings
# Bound cfg_clk to clk paths to one clk period. They are the request level into its synchronizer and the held write data, which is captured only after the synchronized request.
set_max_delay -ignore_clock_latency 887.784 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Cut hold from cfg_clk to clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Bound clk to cfg_clk paths to one clk period. They are the acknowledge and ready levels into their synchronizers and the held read data, which is captured only after the synchronized acknowledge.
set_max_delay -ignore_clock_latency 887.784 -from [get_clocks clk] -to [get_clocks cfg_clk]
# Cut hold from clk to cfg_clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Bound the asynchronous resets
# Give each raw reset a start point on its own clock. The bound below, not this delay, sets its limit.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# Bound each raw reset to one clk period. It reaches only the first flop of its own reset synchronizer.
set_max_delay -ignore_clock_latency 887.784 -from [get_ports {rst_n cfg_rst_n}]
# Cut hold on the raw resets, which have no clock to be held against.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
