# Worst endpoints by class

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set corner $::env(WORST_CORNER)
set mode $::env(WORST_MODE)
set side $::env(WORST_SIDE)
set out $::env(WORST_OUT)

# Read one corner, its parasitics and one mode
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [platform_cell_libs $corner $block_vts] [platform_macro_libs $block_macros]] {
  read_liberty $lib
}
read_db $::env(WORST_DESIGN)
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Name the class of an endpoint from its register or pin
proc endpoint_class {pin startpoint} {
  if {[regexp {u_reset_(core|cfg)\.stage2_q} $startpoint]} {
    return "synchronous clears from the reset synchronizers"
  }
  set rules {
    {/ENA$}                                         "clock-gate enable"
    {/SI$}                                          "scan"
    {u_coefficient_ram\..*/(wd_in|w_mask_in)}       "update write data to the coefficient macros"
    {u_coefficient_ram\..*/(addr_in|ce_in|we_in)}   "coefficient macro address and controls"
    {u_history_ram|u_history\..*u_macro/}           "history macro pins"
    {u_reg_port|u_reset|synchron|stage[12]_q}       "crossings and register port"
    {^u_history|^u_input_stage}                     "history and input"
    {write_data_q|write_enable_q}                   "update write data to the coefficient macros"
    {select_q|selected_q|delay_line_q|tap_q}        "ten-way selects"
    {captured_word_q|coefficient_q|read_capture_q|port_capture_q} "coefficient reads"
    {product_|half_term_|digits_|partial}           "lane products"
    {accumulator_}                                  "accumulators"
    {u_reduction|out_}                              "reduction and output"
    {u_update_engine|term_q|gradient_|error_}       "update terms"
  }
  foreach {pattern class} $rules {
    if {[regexp $pattern $pin]} {
      return $class
    }
  }
  return "other"
}

# List the worst endpoints, one path each
set handle [open $out w]
puts $handle "# Written by scripts/worst_paths.tcl from $::env(WORST_DESIGN)"
puts $handle "# $side, corner $corner, mode $mode"
puts $handle [format "%-4s %9s  %-44s %-70s %s" rank slack_ps class endpoint startpoint]
set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set rank 0
set counts {}
foreach end [lrange $ends 0 19] {
  incr rank
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set class [endpoint_class $endpoint $startpoint]
  dict incr counts $class
  puts $handle [format "%-4d %9.1f  %-44s %-70s %s" $rank [get_property $end slack] \
    $class $endpoint $startpoint]
}
if {$rank == 0} {
  puts "Worst paths: FAIL, no path found"
  exit 1
}
puts $handle "\n# Endpoints by class"
dict for {class count} $counts {
  puts $handle [format "%3d  %s" $count $class]
}

# Give the worst endpoint of each class among the worst 2,000
set worst {}
foreach end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $end endpoint]]
  set class [endpoint_class $endpoint [get_full_name [get_property $end startpoint]]]
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $end slack] $endpoint]
  }
}
puts $handle "\n# Worst endpoint of each class among the worst 2,000"
dict for {class entry} $worst {
  puts $handle [format "%9.1f  %-48s %s" [lindex $entry 0] $class [lindex $entry 1]]
}
close $handle

# Write the five worst paths in full
set handle [open $out.paths w]
puts $handle "# Written by scripts/worst_paths.tcl from $::env(WORST_DESIGN), $side, corner $corner, mode $mode"
close $handle
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $out.paths
puts "Worst paths: $rank endpoints written to $out"
