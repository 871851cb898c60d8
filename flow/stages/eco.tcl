# Routed ECO

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
source $::env(FLOW_BLOCK_DIR)/eco.tcl
flow_load 10_route
set ::clock_tree_built 1
set block_sdc $eco_sdc
puts "ECO: constraints $block_sdc"
flow_read_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Master and location of every instance, and the pins of every net
proc eco_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}

proc eco_read_parasitics {} {
  foreach corner {ss ff} {
    set spef [string map [list "{corner}" $corner] $::eco_spef]
    if {![file exists $spef]} {
      flow_fail "no parasitics $spef"
    }
    puts "ECO: reading $spef at $corner"
    read_spef -corner $corner $spef
  }
}

proc eco_failures {} {
  set failures {}
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup < 0} {
    lappend failures "setup [format %.1f $setup] ps"
  }
  if {$hold < 0} {
    lappend failures "hold [format %.1f $hold] ps"
  }
  # Fanout is left out. Neither the Liberty nor the SDC sets a limit, and counting it crashes this OpenSTA.
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} {
      lappend failures "$count $kind violations"
    }
  }
  return $failures
}

proc eco_timing {} {
  return "setup [format %.1f [worst_slack -max]] ps (TNS [format %.1f [total_negative_slack -max]]),\
    hold [format %.1f [worst_slack -min]] ps (TNS [format %.1f [total_negative_slack -min]])"
}

# Destroy the wires of every net on the given instances
proc eco_clear_inst_nets {insts} {
  set cleared 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

# Read what the route stage left
eco_read_parasitics
set summary [read [open $flow_out/10_route.summary]]
if {![regexp {router_violations (\d+)} $summary -> router_violations]} {
  flow_fail "10_route.summary gives no router violation count"
}
set failures [eco_failures]
set repair [expr {[llength $failures] > 0}]
set reroute [expr {$repair || $router_violations > 0}]
puts "ECO: [eco_timing], $router_violations router violations"

# Report the routed timing that the ECO starts from
set report $flow_out/11_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -scenes ss -path_delay max -group_path_count 20 -format end >> $report
report_checks -scenes ff -path_delay min -group_path_count 20 -format end >> $report
report_checks -scenes ss -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {!$reroute} {
  puts "ECO: nothing fails, the routed database passes unchanged"
}

if {$repair} {
  puts "ECO: repairing [join $failures {, }]"
  lassign [eco_snapshot] cells_before nets_before

  # Estimate the nets that repair changes from placement, and read the extracted
  # parasitics again over all the others
  estimate_parasitics -placement
  eco_read_parasitics

  # Keep repair_timing on those estimates. On a routed database it switches to the global
  # router's routes, which a new session has only as read back from the guides. Those miss
  # pins, so the resizer stops on them (RSZ-0074), or crashes in the router without them.
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }

  # Let the global router follow every change from here on
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -start_incremental

  # Repair with margins over the extracted timing
  repair_design
  slice_keep_masters
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  slice_keep_masters
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  slice_keep_masters
  rename design_is_routed {}
  rename eco_design_is_routed design_is_routed
  puts "ECO: after repair, [eco_timing]"
  set failures [eco_failures]
  if {[llength $failures] > 0} {
    flow_fail "repair leaves [join $failures {, }]"
  }

  # Legalize only new and resized cells. Every cell that kept its master and place
  # is locked, so its wiring stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Clear the wires of nets whose pins changed or moved
  lassign [eco_snapshot] cells_after nets_after
  set moved {}
  set added 0
  set resized 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict set moved $name 1
      incr added
    } elseif {[dict get $cells_before $name] ne $state} {
      dict set moved $name 1
      if {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
      }
    }
  }
  set removed 0
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set touched [dict exists $moved [[$iterm getInst] getName]]
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: $added cells added, $resized resized, $removed removed,\
    [expr {[dict size $moved] - $added - $resized}] moved, $cleared nets cleared"

  # Give the changed nets new guides
  global_route -end_incremental -congestion_report_file $flow_out/11_congestion.rpt

  set handle [open $report a]
  puts $handle "\nAfter repair, before the ECO route: [eco_timing]"
  puts $handle "$added cells added, $resized resized, $removed removed, $cleared nets cleared"
  close $handle
}

# Route the cleared nets and the last router violations. The router can stop on a pin
# without access (DRT-1231), also on nets that were not touched. The wires of every net
# on that pin's instance are then destroyed and the route runs again.
set attempts 0
while {$reroute} {
  set route [list detailed_route -output_drc $flow_out/11_eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
  if {![catch {tee -variable route_log $route} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || [incr attempts] > $eco_route_attempts} {
    flow_fail "detailed route stopped: $message"
  }
  set insts {}
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      flow_fail "detailed route stopped on $pin, which names no instance"
    }
    lappend insts $inst
  }
  puts "ECO: detailed route stopped without access to [lmap {match pin} $pins {set pin}],\
    [eco_clear_inst_nets $insts] nets cleared"
}
if {$reroute} {
  set router_violations [drt::detailed_route_num_drvs]
  puts "ECO: $router_violations router violations after the ECO route"
  set antenna_nets [check_antennas -report_file $flow_out/11_antennas.rpt]
  if {$antenna_nets > 0} {
    flow_fail "$antenna_nets nets break the antenna rules after the ECO route"
  }
}

if {![slice_check]} {
  flow_fail "slice columns moved"
}
set open_ports [flow_open_ports]
if {[llength $open_ports] > 0} {
  flow_fail "[llength $open_ports] ports have no wire on their pin: [join [lrange $open_ports 0 9] {, }]"
}
flow_write 11_eco
write_def $flow_out/11_eco.def

set handle [open $flow_out/11_eco.summary w]
puts $handle "router_violations $router_violations"
close $handle
if {$router_violations > 0} {
  flow_fail "$router_violations router violations remain"
}
