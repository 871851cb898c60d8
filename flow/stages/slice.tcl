# Slice placement

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
flow_load 3_scan

# Columns start east of the coefficient macro columns and their halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_right 0
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    set macro_right [expr {max($macro_right, [[$inst getBBox] xMax])}]
    incr lanes
  }
}
set slice_left [expr {double($macro_right) / $dbu + $block_macro_halo + $block_slice_gap}]
set bands [flow_lane_bands $lanes $block_north_strip_rows]

slice_place $slice_left $bands $block_slice_product_offset $block_slice_accumulator_offset
if {![slice_check]} {
  flow_fail "slice columns do not check"
}
flow_write 4_slice
