# Timing repair and detailed placement

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
flow_load 5_place
flow_read_sdc
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup at SS and hold at FF
repair_design -slew_margin $block_slew_margin -cap_margin $block_cap_margin
slice_keep_masters
repair_timing -setup -setup_margin $block_setup_margin -repair_tns 100
slice_keep_masters
repair_timing -hold -hold_margin $block_hold_margin
slice_keep_masters

detailed_placement
check_placement -verbose
if {![slice_check]} {
  flow_fail "slice columns moved"
}

estimate_parasitics -placement
flow_check_constraints
flow_write 6_repair

# Setup at SS and hold at FF
set report $flow_out/6_timing.rpt
tee -quiet -file $report report_design_area
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -scenes ss -path_delay max -group_path_count 20 -format end >> $report
report_checks -scenes ff -path_delay min -group_path_count 20 -format end >> $report
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set handle [open $report]
puts "Timing:\n[join [lrange [split [read $handle] \n] 0 11] \n]"
close $handle
