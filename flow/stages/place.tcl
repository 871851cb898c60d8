# Global placement

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
flow_load 4_slice
flow_read_sdc

# Drop the netlist's buffers, which repair rebuilds from placement
remove_buffers

# Buffer every data port. The clock trees and the scan stitching buffer their own ports, so hold those nets.
set held_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_* [$bterm getName]] || [$bterm getName] in {clk cfg_clk}} {
    lappend held_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $held_nets]
buffer_ports -inputs -outputs
unset_dont_touch [get_nets $held_nets]

global_placement -timing_driven -density $block_place_density \
  -pad_left $block_place_padding -pad_right $block_place_padding

slice_keep_masters

# Legalize, so the placed database keeps the macro halos and the taps' rows
detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_check_constraints
report_design_area
report_worst_slack -max
report_tns
flow_write 5_place
