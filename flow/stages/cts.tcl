# Clock tree and post-tree repair

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
flow_load 7_stitch
flow_read_sdc
estimate_parasitics -placement

set cells_before [llength [[ord::get_db_block] getInsts]]
source $::env(FLOW_BLOCK_DIR)/clock.tcl

# Legalize the tree around the fixed slice columns
detailed_placement
if {![slice_check]} {
  flow_fail "the tree moved the slice columns"
}

# Time the built tree. The SDC read again propagates the clocks and counts
# the port budgets from the registers' mean arrival on this tree.
set ::clock_tree_built 1
estimate_parasitics -placement
flow_read_sdc
set report $flow_out/8_clock.rpt
report_clock_latency -scenes ss > $report
report_clock_latency -scenes ff >> $report
report_clock_skew -scenes ss >> $report
report_clock_skew -scenes ff >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts "Clock: report written to $report"

# Slew, capacitance and fanout, then setup at SS and hold at FF. Both scan inputs
# stay free, so the hold repair covers the shift paths along the chains too.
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
flow_write 8_cts
puts "Cells: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] added by the tree and repair"

# Setup at SS and hold at FF
set report $flow_out/8_timing.rpt
tee -quiet -file $report report_design_area
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_latency -scenes ss >> $report
report_clock_latency -scenes ff >> $report
report_checks -scenes ss -path_delay max -group_path_count 20 -format end >> $report
report_checks -scenes ff -path_delay min -group_path_count 20 -format end >> $report
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set handle [open $report]
puts "Timing: [join [lrange [split [read $handle] \n] 0 11] \n]"
close $handle
