# Parasitic extraction

source $::env(FLOW_DIR)/lib/flow.tcl

set design $::env(FLOW_DESIGN)
set spef $::env(FLOW_SPEF)
puts "Extract: reading $design"
read_db $design

# The platform has one set of rules, used for every corner
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "Extract: wrote $spef"
