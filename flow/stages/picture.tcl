# DEF and LEF list for the layout picture

source $::env(FLOW_DIR)/lib/flow.tcl
read_db $::env(FLOW_DESIGN)
write_def $flow_out/picture.def
set handle [open $flow_out/picture.lefs w]
puts $handle [concat $platform_tech_lef [platform_cell_lefs $block_vts] [platform_macro_lefs $block_macros]]
close $handle
