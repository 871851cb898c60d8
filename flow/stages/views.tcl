# Hand-off views of the final block

source $::env(FLOW_DIR)/lib/flow.tcl

set views $flow_out/views
set view $::env(FLOW_VIEW)
file mkdir $views

# Write a view under its title line, by way of a temporary file. Lines that match
# drop are left out.
proc views_finish {written path title {drop {}}} {
  set source [open $written]
  set text [read $source]
  close $source
  set handle [open $path.tmp w]
  puts $handle $title
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {$drop ne "" && [regexp $drop $line]} {
      continue
    }
    puts $handle $line
  }
  close $handle
  file delete $written
  file rename -force $path.tmp $path
  puts "Views: wrote [file tail $path]"
}

# Abstract and netlist
if {$view eq "abstract"} {
  read_db $flow_out/12_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$block_top.lef.written
  views_finish $views/$block_top.lef.written $views/$block_top.lef "# Written by flow/stages/views.tcl"

  set tag [vt_tag [lindex $block_vts 0]]
  write_verilog -remove_cells [list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag] $views/$block_top.v
  puts "Views: wrote $block_top.v"
  exit
}

source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1

# Mode constraints, resolved against the layout with all three corners loaded, so that each
# port budget counts from the register nearest the mean arrival at every corner
if {$view in {func shift}} {
  define_corners ss tt ff
  foreach {corner process} {ss SS tt TT ff FF} {
    foreach lib [concat [platform_cell_libs $process $block_vts] [platform_macro_libs $block_macros]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $flow_out/12_final.odb
  foreach {corner process} {ss SS tt TT ff FF} {
    read_spef -corner $corner $views/${block_top}_$process.spef
  }

  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $views/${block_top}_$view.sdc.written
  views_finish $views/${block_top}_$view.sdc.written $views/${block_top}_$view.sdc \
    "# Written by flow/stages/views.tcl from constraints/$view.sdc" {^# Created by write_sdc$}
  exit
}

# Timing model and driver probe of one corner. Read only that corner: with several loaded,
# a timing model takes the slow clock-to-output at the fast corner too, which hides hold
# misses at the top.
regexp {^(drive_)?(SS|TT|FF)$} $view -> probe corner
foreach lib [concat [platform_cell_libs $corner $block_vts] [platform_macro_libs $block_macros]] {
  read_liberty $lib
}
read_db $flow_out/12_final.odb
read_spef $views/${block_top}_$corner.spef

# Note the slew that the specification's driver gives each input
if {$probe ne ""} {
  read_sdc $views/${block_top}_func.sdc
  set handle [open $flow_out/13_drive_$corner.tcl w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      puts $handle [format "set_input_transition -$edge %.4f \[get_ports {%s}\]" \
        [get_property $port slew_max_$edge] $name]
    }
  }
  close $handle
  puts "Views: wrote the driver slews of $corner"
  exit
}

# Read the functional view without its driving cells and reference pins, and give each
# input its driver's slew instead. write_timing_model would count a driving cell's delay
# into every arc (25 ps on the clock port), and the top adds it again.
set source [open $views/${block_top}_func.sdc]
set constraints [read $source]
close $source
set model_sdc $flow_out/13_model_$corner.sdc
set handle [open $model_sdc w]
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell} $line]} {
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  puts $handle $line
}
close $handle
read_sdc $model_sdc
source $flow_out/13_drive_$corner.tcl

write_timing_model -library_name ${block_top}_$corner $views/${block_top}_$corner.lib.model

# write_timing_model leaves out every derate. Add to each input's setup and hold
# margins what the derates take from its slack, so that the checks carry the block's
# own on-chip derates. The delay arcs stay nominal, because the top derates them.
proc views_input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set slacks [get_full_name $port] $side,$edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $slacks
}
set derated [views_input_slacks]
unset_timing_derate
set nominal [views_input_slacks]

set source [open $views/${block_top}_$corner.lib.model]
set model [split [string trimright [read $source] "\n"] "\n"]
close $source
file delete $views/${block_top}_$corner.lib.model
set handle [open $views/${block_top}_$corner.lib.written w]
set pin ""
set side ""
set edge ""
set shifted 0
foreach line $model {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set side ""
  } elseif {[regexp {^\s*timing_type : (setup|hold)_} $line -> type]} {
    set side [expr {$type eq "setup" ? "max" : "min"}]
  } elseif {[regexp {^\s*timing_type} $line]} {
    set side ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$side ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    if {![dict exists $derated $pin $side,$edge]} {
      flow_fail "no slack for the $side check of $pin"
    }
    set before [dict get $nominal $pin $side,$edge]
    set after [dict get $derated $pin $side,$edge]
    if {![string is double -strict $before] || ![string is double -strict $after]} {
      flow_fail "the $side check of $pin has no finite slack ($before, $after)"
    }
    set line [format "%s%.5f%s" $head [expr {$value + $before - $after}] $tail]
    incr shifted
  }
  puts $handle $line
}
close $handle
puts "Views: derates added to $shifted check values"
views_finish $views/${block_top}_$corner.lib.written $views/${block_top}_$corner.lib \
  "/* Written by flow/stages/views.tcl */"
