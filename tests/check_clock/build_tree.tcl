# Scratch clock tree for the clock check

source $::env(FLOW_DIR)/lib/flow.tcl

flow_read_libraries
read_db $::env(TREE_INPUT)
flow_set_rc
flow_read_sdc

# Build an LVT tree on M5 wires
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable

# Legalize the new buffers
detailed_placement
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
report_clock_skew

write_db $::env(TREE_OUTPUT)
puts "build_tree: wrote $::env(TREE_OUTPUT)"
