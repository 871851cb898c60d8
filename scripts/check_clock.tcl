# Clock arrivals at one corner

source $::env(FLOW_DIR)/lib/flow.tcl

set corner $::env(CHECK_CORNER)
set process [string toupper $corner]
set database $::env(CHECK_DATABASE)
set output $::env(CHECK_OUTPUT)
puts "check_clock: corner $corner, database $database"

# Load one corner, so that every arrival below belongs to it
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [platform_cell_libs $process $block_vts] [platform_macro_libs $block_macros]] {
  if {![file exists $lib]} {
    flow_fail "no Liberty $lib"
  }
  read_liberty $lib
}
read_db $database
flow_set_rc

# Read the functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $block_sdc

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  puts "check_clock: parasitics from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  puts "check_clock: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Follow a clock from its port through buffers, inverters and clock gates
proc clock_sinks {port} {
  set sinks {}
  set pending [get_nets -quiet $port]
  if {[llength $pending] == 0} {
    flow_fail "clock port $port drives no net"
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind ""
      } elseif {[string match ICG* $master]} {
        set kind clock_gate
      } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set kind macro
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } else {
        set kind other
      }
      if {$kind ne ""} {
        lappend sinks [list $kind $pin]
      }
      if {$kind eq "" || $kind eq "clock_gate"} {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if {$out_net ne "" && $out_net ne "NULL"} {
            lappend pending $out_net
          }
        }
      }
    }
  }
  return $sinks
}

# Launch pins of the registers on port paths, from the timing paths of those ports
proc port_registers {inputs outputs} {
  set pins {}
  if {[llength $inputs] > 0} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end_pin [$path_end pin]
      set cell [get_cells -of_objects $end_pin]
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      # Path pins run from the end back through the launching register into its clock tree
      set launch ""
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} {
          set launch $pin
          break
        }
      }
      if {$launch eq ""} {
        flow_fail "no launching register on the path to [get_full_name [$path_end pin]]"
      }
      dict set pins [get_full_name $launch] $launch
    }
  }
  return [dict values $pins]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    flow_fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Write every sink and port register with its late rising arrival in ps
set handle [open $output.tmp w]
foreach {clock port inputs outputs} {
  clk clk {rx_* ref_*} {out_*}
  cfg_clk cfg_clk {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*}
} {
  set sinks [clock_sinks $port]
  set counts {}
  foreach sink $sinks {
    lassign $sink kind pin
    dict incr counts $kind
    puts $handle [format "%s %s %.3f %s" $clock $kind [arrival $pin] [get_full_name $pin]]
  }
  set registers [port_registers [get_ports $inputs] [get_ports $outputs]]
  foreach pin $registers {
    puts $handle [format "%s port %.3f %s" $clock [arrival $pin] [get_full_name $pin]]
  }
  puts "check_clock: $clock has [llength $sinks] sinks ($counts) and [llength $registers] port registers"
}
close $handle
file rename -force $output.tmp $output
puts "check_clock: arrivals written to $output"
