# Global route

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
flow_load 8_cts
set ::clock_tree_built 1
flow_read_sdc

# Signals on M2 to M7, below the M8 supply pins, clocks on M4 and above
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the track supply by layer. M2 and M3 carry the pin access and most of the
# wiring, and a first detailed route left most of its violations there (end-of-line and
# spacing) while M5 to M7 stayed below 20% use, so the lower layers keep more tracks free.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Route and report congestion
set congestion $flow_out/9_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# Repair with route parasitics, keeping the slice masters
repair_design
slice_keep_masters
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $block_setup_margin -repair_tns 100
slice_keep_masters
repair_timing -hold -hold_margin $block_route_hold_margin
slice_keep_masters
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

check_placement -verbose
if {![slice_check]} {
  flow_fail "slice columns moved"
}

# Check and repair antennas. The platform's LEF has no antenna rules, so both find nothing today.
set antenna_report $flow_out/9_antennas.rpt
check_antennas -report_file $antenna_report
repair_antennas -iterations 3
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets nets break the antenna rules after repair"
}

estimate_parasitics -global_routing
flow_check_constraints
flow_write 9_grt

# Setup at SS and hold at FF
set report $flow_out/9_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -scenes ss -path_delay max -group_path_count 20 -format end >> $report
report_checks -scenes ff -path_delay min -group_path_count 20 -format end >> $report
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Timing: [exec head -12 $report]"
