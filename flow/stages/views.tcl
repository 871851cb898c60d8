# Hand-off views of the final block

source $::env(FLOW_DIR)/lib/flow.tcl

set views $flow_out/views
set view $::env(FLOW_VIEW)
file mkdir $views

# Read one corner only. With several loaded, a timing model takes the slow clock-to-output
# at the fast corner too, which hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
if {$view ne "abstract"} {
  foreach lib [concat [platform_cell_libs $view $block_vts] [platform_macro_libs $block_macros]] {
    read_liberty $lib
  }
}
read_db $flow_out/12_final.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
  # Write the abstract and the netlist
  write_abstract_lef -bloat_occupied_layers $views/$block_top.lef
  set tag [vt_tag [lindex $block_vts 0]]
  write_verilog -remove_cells [list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag] $views/$block_top.v
  puts "Views: wrote $block_top.lef and $block_top.v"
  exit
}

# Copy the functional SDC without its driving cells. write_timing_model would count the
# clock port's driver into every arc, which makes hold at the top look 25 ps better.
set source [open $block_sdc]
set constraints [read $source]
close $source
set model_sdc $views/${block_top}_model.sdc
set handle [open $model_sdc w]
puts $handle "# Written by flow/stages/views.tcl from $block_sdc, without set_driving_cell"
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $handle $line
  }
}
close $handle

read_spef $views/${block_top}_$view.spef
read_sdc $model_sdc
write_timing_model -library_name ${block_top}_$view $views/${block_top}_$view.lib
puts "Views: wrote ${block_top}_$view.lib"

# Write the functional constraints as timed, once
if {$view eq "TT"} {
  read_sdc $block_sdc
  write_sdc $views/$block_top.sdc
  puts "Views: wrote $block_top.sdc"
}
