# Slice column check of a database or DEF

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl

set design $::env(FLOW_DESIGN)
puts "Slice check: reading $design"
if {[file extension $design] eq ".def"} {
  flow_read_lefs
  read_def $design
} else {
  read_db $design
}
if {![slice_check]} {
  exit 1
}
