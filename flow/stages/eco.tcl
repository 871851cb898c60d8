# Routed ECO

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
source $::env(FLOW_BLOCK_DIR)/eco.tcl
flow_load 10_route
set ::clock_tree_built 1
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

proc eco_route {} {
  detailed_route -output_drc $::flow_out/11_eco_drc.rpt \
    -droute_end_iter $::eco_route_iterations -verbose 1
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
puts "ECO: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
  $router_violations router violations"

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
  # parasitics again over all the others. Estimates from global routes in a routed
  # database miss pins, and the resizer then stops (RSZ-0074).
  estimate_parasitics -placement
  eco_read_parasitics

  repair_design
  slice_keep_masters
  repair_timing -setup -setup_margin $eco_setup_margin
  slice_keep_masters
  repair_timing -hold -hold_margin $eco_hold_margin
  slice_keep_masters

  # Lock the cells that kept their master, so only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set moved $name 1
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
  puts "ECO: [dict size $moved] cells new, resized or moved, $cleared nets cleared"

  # Give the cleared and new nets guides, with the global route stage's adjustments
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -congestion_iterations 100 -congestion_report_file $flow_out/11_congestion.rpt
}

# Route the cleared nets and the last router violations. An access point error (DRT-1231)
# can stop the router on nets that were not touched, so their wires are cleared and it runs again.
if {$reroute && [catch eco_route message]} {
  puts "ECO: detailed route stopped: $message"
  set pins [regexp -all -inline {No access point for (\S+)/(\S+)} $message]
  if {[llength $pins] == 0} {
    flow_fail "detailed route stopped without naming a pin"
  }
  foreach {match inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  eco_route
}
if {$reroute} {
  set router_violations [drt::detailed_route_num_drvs]
  puts "ECO: $router_violations router violations after the ECO route"
}

if {![slice_check]} {
  flow_fail "slice columns moved"
}
flow_write 11_eco

set handle [open $flow_out/11_eco.summary w]
puts $handle "router_violations $router_violations"
close $handle
if {$router_violations > 0} {
  flow_fail "$router_violations router violations remain"
}
