# Hand-off views of the final block

source $::env(FLOW_DIR)/lib/flow.tcl

set views $flow_out/views
set view $::env(FLOW_VIEW)
file mkdir $views

# Write a view under its title line, by way of a temporary file. Lines that match
# drop are left out, and with once set a one-line command is written only the first time.
proc views_finish {written path title {drop {}} {once 0}} {
  set source [open $written]
  set text [read $source]
  close $source
  set handle [open $path.tmp w]
  puts $handle $title
  set seen {}
  set continued 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {$drop ne "" && [regexp $drop $line]} {
      continue
    }
    set single [expr {!$continued && ![string match {*\\} $line] && ![string match "#*" $line]}]
    set continued [string match {*\\} $line]
    if {$once && $single} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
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
# port budget counts from the register nearest the mean arrival at every corner. The
# memories' libraries are read once a corner, so write_sdc repeats their derates.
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
    "# Written by flow/stages/views.tcl from constraints/$view.sdc" {^# Created by write_sdc$} 1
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

# Read the functional view without its driving cells and reference pins, with every input
# delay at 0, and give each input its driver's slew instead. write_timing_model would count
# a driving cell's delay into every arc (25 ps on the clock port), and the top adds it again.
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
  regsub {^set_input_delay [-0-9.]+ } $line {set_input_delay 0.0 } line
  puts $handle $line
}
close $handle
read_sdc $model_sdc
source $flow_out/13_drive_$corner.tcl

write_timing_model -library_name ${block_top}_$corner $views/${block_top}_$corner.lib.model

# write_timing_model leaves out every derate. Add to each input's setup and hold values
# what the derates take from its slack, so that the checks carry the block's own on-chip
# derates, and leave the delay arcs nominal, because the top derates them.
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

# Give an input under a latency-free bound (the raw resets) its data delay and setup
# time as its setup value. write_timing_model subtracts the clock latency there too,
# which the bound ignores, so the top would read about 200 ps too much slack at SS.
set bounded {}
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port -path_delay max]
    if {[llength $ends] > 0 && [[lindex $ends 0] is_path_delay]} {
      set path_end [lindex $ends 0]
      dict set bounded [get_full_name $port] max,$edge \
        [expr {([$path_end data_arrival_time] + [$path_end margin]) * 1e12}]
    }
  }
}

unset_timing_derate
set nominal [views_input_slacks]

# Note how much earlier each output can change than its late arrival. write_timing_model
# gives one clock-to-output arc, from the late path, which makes hold at the outputs look
# about 20 ps better at SS. A second library per corner, read with read_liberty -min,
# carries the early arcs, because OpenSTA keeps only one of two parallel arcs.
set early {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    # Read each path end before the next search, which frees it
    set arrivals {}
    foreach side {max min} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $side]
      if {[llength $ends] > 0} {
        lappend arrivals [[lindex $ends 0] data_arrival_time]
      }
    }
    if {[llength $arrivals] == 2} {
      dict set early [get_full_name $port] $edge [expr {([lindex $arrivals 1] - [lindex $arrivals 0]) * 1e12}]
    }
  }
}

# Shift every value of a table line
proc views_shift {line shift} {
  if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    return $line
  }
  set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
  return "$head[join $shifted ,]$tail"
}

# Rewrite the model one timing group at a time, into the late and the early library
set source [open $views/${block_top}_$corner.lib.model]
set model [split [string trimright [read $source] "\n"] "\n"]
close $source
file delete $views/${block_top}_$corner.lib.model
set late [open $views/${block_top}_$corner.lib.written w]
set first [open $views/${block_top}_${corner}_early.lib.written w]
set pin ""
set group {}
set depth 0
set checks 0
set arcs 0
foreach line $model {
  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {![regexp {^\s*timing\(\) \{$} $line]} {
      puts $late $line
      if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
        set line "library (${name}_early) \{"
      }
      puts $first $line
      continue
    }
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }

  set type ""
  regexp {timing_type : (\w+);} [join $group "\n"] -> type
  if {[regexp {^(setup|hold)_} $type -> check]} {
    # Setup and hold values of an input
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set edge ""
    foreach line $group {
      regexp {^\s*(rise|fall)_constraint} $line -> edge
      if {[regexp {^\s*values\("([-0-9.]+)"\);$} $line -> value]} {
        if {[dict exists $bounded $pin $side,$edge]} {
          set line [views_shift $line [expr {[dict get $bounded $pin $side,$edge] - $value}]]
        } else {
          set before [dict get $nominal $pin $side,$edge]
          set after [dict get $derated $pin $side,$edge]
          if {![string is double -strict $before] || ![string is double -strict $after]} {
            flow_fail "the $check check of $pin has no finite slack ($before, $after)"
          }
          set line [views_shift $line [expr {$before - $after}]]
        }
        incr checks
      }
      puts $late $line
      puts $first $line
    }
  } elseif {$type in {rising_edge falling_edge}} {
    # Clock-to-output arc, early in the early library
    puts $late [join $group "\n"]
    if {![dict exists $early $pin]} {
      flow_fail "no early arrival at $pin"
    }
    set edge ""
    foreach line $group {
      regexp {^\s*cell_(rise|fall)} $line -> edge
      if {[regexp {^\s*(rise|fall)_transition} $line]} {
        set edge ""
      }
      if {$edge ne ""} {
        set line [views_shift $line [dict get $early $pin $edge]]
      }
      puts $first $line
    }
    incr arcs
  } else {
    puts $late [join $group "\n"]
    puts $first [join $group "\n"]
  }
  set group {}
}
close $late
close $first
puts "Views: derated $checks check values, moved $arcs clock-to-output arcs early"
views_finish $views/${block_top}_$corner.lib.written $views/${block_top}_$corner.lib \
  "/* Written by flow/stages/views.tcl */"
views_finish $views/${block_top}_${corner}_early.lib.written $views/${block_top}_${corner}_early.lib \
  "/* Written by flow/stages/views.tcl */"
