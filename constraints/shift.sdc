# Guastalla-EC scan shift mode

# Define the clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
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
    # Hold scan_en high, so every flop shifts from its scan input and every clock gate stays open.
    set_case_analysis 1 [get_ports scan_en]
    # Hold scan_mode high, so the reset pins bypass their synchronizers and stay under tester control.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drive every port from a BUFx4 and load it with 4 fF, about a 20 um route and two receivers next door.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Budget the tester pins. The tester drives and strobes every pin in shift through its fixture, which takes 40% of the period each way.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rx_* ref_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set config_clock [at_mean_arrival cfg_clk]
set config_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set config_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$config_clock -max 4000 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set_output_delay {*}$config_clock -max 4000 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs

# Time scan_en and scan_mode as test inputs when the flow leaves them free
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay -clock clk 0 [get_ports {scan_en scan_mode}]
    # Bound the test inputs to 6 ns, what the tester leaves of the 10 ns shift period. They never switch at the clk rate.
    set_max_delay -ignore_clock_latency 6000 -from [get_ports {scan_en scan_mode}]
    # Cut hold on the test inputs, because both sign-off modes hold them constant.
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# Bound the clock domain crossings
# Bound cfg_clk to clk paths to one functional clk period, as in func, because the crossing wires are the same in both modes.
set_max_delay -ignore_clock_latency 887.784 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Cut hold from cfg_clk to clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Bound clk to cfg_clk paths to one functional clk period, as in func, because the crossing wires are the same in both modes.
set_max_delay -ignore_clock_latency 887.784 -from [get_clocks clk] -to [get_clocks cfg_clk]
# Cut hold from clk to cfg_clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Bound the asynchronous resets
# Give each raw reset a start point on its own clock. The bound below, not this delay, sets its limit.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# Bound each bypassed reset to the 6 ns that the tester leaves of the shift period. In shift it reaches every flop of its domain.
set_max_delay -ignore_clock_latency 6000 -from [get_ports {rst_n cfg_rst_n}]
# Cut hold on the raw resets, which the tester holds steady while it shifts.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
