# Fill and final views of the routed block

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
flow_load 11_eco

# Fill every row gap with plain filler cells. Decap cells are left out, because their
# metal, added after routing, can break spacing to the wires.
set tag [vt_tag [lindex $block_vts 0]]
set fillers [list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
filler_placement -prefix FILLER_ $fillers
check_placement -verbose

global_connect
flow_check_supplies
if {![slice_check]} {
  flow_fail "slice columns moved"
}

# Check that cells, taps and fill cover every row
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
set taps 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {[string match FILLER* [$master getName]]} {
    incr fill
  }
}
puts "Final: $fill filler cells, $taps tap cells kept"
if {$cell_area != $row_area} {
  set dbu [$block getDbUnitsPerMicron]
  flow_fail "[format %.3f [expr {double($row_area - $cell_area) / $dbu / $dbu}]] um2 of the rows are left open"
}

flow_write 12_final
write_def $flow_out/12_final.def
write_verilog -remove_cells $fillers $flow_out/12_final.v

# List the LEFs and cell layouts that the GDS stream needs
set handle [open $flow_out/12_final.layout w]
puts $handle [concat $platform_tech_lef [platform_cell_lefs $block_vts] [platform_macro_lefs $block_macros]]
puts $handle [lmap vt $block_vts {string cat $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds}]
close $handle
report_design_area
