# Floorplan

source $::env(FLOW_DIR)/lib/flow.tcl

flow_read_libraries
flow_read_lefs
read_verilog $flow_out/1_synth.v
link_design $block_top
flow_set_rc

source $::env(FLOW_BLOCK_DIR)/floorplan.tcl

flow_check_macros
flow_check_supplies
flow_read_sdc
flow_check_constraints
report_design_area
flow_write 2_floorplan
