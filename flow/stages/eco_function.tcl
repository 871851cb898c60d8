# Functional ECO on the routed block

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
source $::env(FLOW_BLOCK_DIR)/eco.tcl
source $::env(ECO_SETTINGS)
set start_build $::env(ECO_START)

flow_read_libraries
read_db $start_build/12_final.odb
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]

# Register name without the cell suffix and the escapes before bit indices
proc register_name {name} {
  return [string map {\\[ [ \\] ]} [lindex [split $name $] 0]]
}

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc eco_timing {} {
  return "setup [format %.1f [worst_slack -max]] ps (TNS [format %.1f [total_negative_slack -max]]),\
    hold [format %.1f [worst_slack -min]] ps (TNS [format %.1f [total_negative_slack -min]])"
}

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


# Remove the fill
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "ECO: $fill filler cells removed"
lassign [eco_snapshot] cells_before nets_before

# Start the incremental route before the patch. The router reroutes only the nets that change
# after it starts, and gives a net that existed before it starts no new guide.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# Read the cones of the patched netlist
set plan_registers {}
set plan_cells {}
set plan_boundary {}
proc eco_register {name raw kind master d_net qn_net clock} {
  dict set ::plan_registers $name [list $raw $kind $master $d_net $qn_net $clock]
}
proc eco_cell {name master pins} {
  dict set ::plan_cells $name [list $master $pins]
}
proc eco_boundary {net args} {
  dict set ::plan_boundary $net $args
}
source $flow_out/eco_cones.tcl
puts "ECO: [dict size $plan_registers] registers, [dict size $plan_cells] cone cells to copy"

# Registers of the database by name
set database_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set database_registers [register_name [$inst getName]] $inst
  }
}

# Cone inputs whose driver has little setup slack in release 1.0's own extraction. Their new
# loads get a buffer beside the driver below, so that the release 1.0 paths through the
# driver see a short stub and one buffer pin rather than a new branch. The placement
# estimates that time the patch further down replace these parasitics.
read_spef -corner ss $start_build/views/guastalla_ec_TT.spef
set tight_inputs {}
dict for {net entry} $plan_boundary {
  lassign $entry kind name pin
  if {$kind eq "register" && [dict exists $database_registers $name]} {
    set inst [dict get $database_registers $name]
  } elseif {$kind eq "cell" && [$block findInst $name] ne "NULL"} {
    set inst [$block findInst $name]
  } else {
    continue
  }
  set driver_pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "lib_pin_name==$pin"]
  set slack [get_property $driver_pin slack_max]
  if {$slack < $eco_isolate_slack} {
    dict set tight_inputs $net [list $inst $pin $slack]
    puts "ECO: cone input $net, [get_full_name $driver_pin], has [format %.1f $slack] ps of setup slack in release 1.0"
  }
}

# Cells that drive nothing already, kept out of the sweep
set unloaded_before {}
foreach inst [$block getInsts] {
  set outputs [output_nets $inst]
  if {[llength $outputs] > 0 && ![is_register $inst] && [llength [lmap net $outputs {expr {[has_loads $net] ? 1 : [continue]}}]] == 0} {
    dict set unloaded_before [$inst getName] 1
  }
}

# Create the new registers as scan flops, with their own output nets
set scan_enable [$block findNet scan_en]
set new_registers {}
dict for {name entry} $plan_registers {
  lassign $entry raw kind master d_net qn_net clock
  if {$kind eq "new"} {
    if {[dict exists $database_registers $name]} {
      flow_fail "new register $name is already in the database"
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
      flow_fail "new register $name is a $master, which has no scan twin"
    }
    if {$clock ne {port clk}} {
      flow_fail "new register $name is clocked from $clock, not from the clk port"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $raw]
    set output [odb::dbNet_create $block $eco_prefix$qn_net]
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    dict set new_registers $name $flop
  } elseif {![dict exists $database_registers $name]} {
    flow_fail "changed register $name is not in the database"
  }
}

# Net of the database for a net of the patched netlist
set net_map {}
proc database_net {net} {
  global block eco_prefix plan_boundary database_registers new_registers net_map
  if {[dict exists $net_map $net]} {
    return [dict get $net_map $net]
  }
  if {![dict exists $plan_boundary $net]} {
    set result [odb::dbNet_create $block $eco_prefix$net]
  } else {
    lassign [dict get $plan_boundary $net] kind name pin
    switch $kind {
      register {
        if {[dict exists $new_registers $name]} {
          set inst [dict get $new_registers $name]
        } elseif {[dict exists $database_registers $name]} {
          set inst [dict get $database_registers $name]
        } else {
          flow_fail "cone input $net comes from register $name, which the database lacks"
        }
        set result [[$inst findITerm $pin] getNet]
      }
      cell {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          flow_fail "cone input $net comes from $name, which the database lacks"
        }
        set result [[$inst findITerm $pin] getNet]
      }
      port {
        set result [[$block findBTerm $name] getNet]

        # Take a data port from its buffer, as the rest of the block does
        set loads [$result getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set result [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
      }
    }
    if {$result eq "NULL"} {
      flow_fail "cone input $net has no net in the database"
    }
  }
  dict set net_map $net $result
  return $result
}

# Copy the cone cells
set new_cells {}
dict for {name entry} $plan_cells {
  lassign $entry master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $eco_prefix$name]
  if {$inst eq "NULL"} {
    flow_fail "cannot create $eco_prefix$name ($master_name)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [database_net $net]
  }
  lappend new_cells $inst
}

# Connect the new and changed registers to their cones
set old_inputs {}
dict for {name entry} $plan_registers {
  lassign $entry raw kind master d_net qn_net clock
  if {$kind eq "new"} {
    set inst [dict get $new_registers $name]
  } else {
    set inst [dict get $database_registers $name]
    set input [$inst findITerm D]
    lappend old_inputs [list [$input getNet] $name]
    $input disconnect
  }
  [$inst findITerm D] connect [database_net $d_net]
}

# Sweep the gates that drive nothing any more
set removed {}
set pending $old_inputs
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net origin
  set pending [lrange $pending 0 end-1]
  if {[has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [is_register $driver] || [[$driver getMaster] isBlock] ||
      [dict exists $unloaded_before [$driver getName]]} {
    continue
  }
  if {[llength [lmap output [output_nets $driver] {expr {[has_loads $output] ? 1 : [continue]}}]] > 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
      lappend pending [list $input_net $origin]
    }
  }
  set outputs [output_nets $driver]
  lappend removed [list [$driver getName] [[$driver getMaster] getName] $origin]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}
puts "ECO: [dict size $new_registers] registers and [llength $new_cells] cells added, [llength $removed] dead cells removed"
set handle [open $flow_out/eco_removed.txt w]
puts $handle "# Cells swept by the output saturation ECO, written by flow/stages/eco_function.tcl"
puts $handle "# cell master register-whose-old-cone-held-it"
foreach entry [lsort -index 0 $removed] {
  puts $handle [join $entry " "]
}
close $handle

# Start each new cell at the mean of the placed pins it connects to
set movable [concat [dict values $new_registers] $new_cells]
set placed {}
foreach pass {1 2 3 4 5 6} {
  foreach inst $movable {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || (![dict exists $cells_before [$other_inst getName]] && ![dict exists $placed $other_inst])} {
          continue
        }
        lassign [centre $other_inst] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $movable {
  if {![dict exists $placed $inst]} {
    flow_fail "[$inst getName] connects to no placed cell"
  }
}

# Legalize the new cells with every start cell locked, resized ones too, so that no start
# cell moves
proc eco_legalize {} {
  global cells_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
eco_legalize

# Clock each new register from the nearest leaf buffer of the ungated clk tree
proc ungated_clk_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf NULL
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk" ? $leaf : "NULL"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return NULL
    }
    if {$leaf eq "NULL"} {
      set leaf $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
set leaves {}
dict for {name inst} $database_registers {
  set leaf [ungated_clk_leaf $inst]
  if {$leaf ne "NULL"} {
    dict set leaves [$leaf getName] $leaf
  }
}
puts "ECO: [dict size $leaves] leaf buffers of the ungated clk tree"
set clock_report {}
set leaf_new_sinks {}
dict for {name flop} $new_registers {
  lassign [centre $flop] x y
  set best NULL
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    if {[dict exists $leaf_new_sinks $leaf_name] && [dict get $leaf_new_sinks $leaf_name] >= $eco_leaf_new_sinks} {
      continue
    }
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    flow_fail "no leaf buffer has room for [$flop getName]"
  }
  dict incr leaf_new_sinks [$best getName]
  [$flop findITerm CLK] connect [[$best findITerm Y] getNet]
  lappend clock_report "[string map {\\ {}} [$flop getName]] [$best getName] [format %.1f [expr {$best_distance / 1000.0}]]"
}

# Stitch each new flop into the clk chain whose column holds it
set chains {}
set handle [open $start_build/scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      flow_fail "chain $chain flop $name is not in the database"
    }
    dict lappend chains $chain $inst
  }
}
close $handle
set columns {}
foreach chain $eco_clock_chains {
  set xs [lmap inst [dict get $chains $chain] {lindex [centre $inst] 0}]
  dict set columns $chain [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set scan_report {}
set chain_errors {}
foreach name [lsort -dictionary [dict keys $new_registers]] {
  set flop [dict get $new_registers $name]
  lassign [centre $flop] x

  # The column that holds the flop, else the nearest
  set chain ""
  set gap 0
  dict for {candidate range} $columns {
    lassign $range low high
    set outside [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$chain eq "" || $outside < $gap} {
      set chain $candidate
      set gap $outside
    }
  }
  if {![dict exists $eco_scan_chain $name]} {
    lappend chain_errors "the settings name no chain for $name, whose column is chain $chain"
  } elseif {[dict get $eco_scan_chain $name] != $chain} {
    lappend chain_errors "$name lies in the column of chain $chain, not of chain [dict get $eco_scan_chain $name]"
  }

  # Between the two neighbours that add the least wire, neither a synchronizer's first stage
  set flops [dict get $chains $chain]
  set best -1
  set best_cost 0
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set before [lindex $flops $index]
    set after [lindex $flops [expr {$index + 1}]]
    if {[string match *stage1_q* [$before getName]] || [string match *stage1_q* [$after getName]]} {
      continue
    }
    set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
    if {$best < 0 || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  if {$best < 0} {
    flow_fail "chain $chain has no place for $name"
  }
  set after [lindex $flops [expr {$best + 1}]]
  set scan_input [$after findITerm SI]
  set shift_net [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $shift_net
  $scan_input connect [[$flop findITerm QN] getNet]
  dict set chains $chain [linsert $flops [expr {$best + 1}] $flop]
  lappend scan_report "$name chain $chain after [[lindex $flops $best] getName]"
}

if {[llength $chain_errors] > 0} {
  flow_fail "new flops outside their named chains: [join $chain_errors {; }]"
}

# Write the new chain order
set handle [open $flow_out/scan_chains.txt w]
puts $handle "# Scan chain order, written by flow/stages/eco_function.tcl"
puts $handle "# chain position instance"
dict for {chain flops} $chains {
  set position 0
  foreach inst $flops {
    puts $handle "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $handle
set handle [open $flow_out/eco_registers.txt w]
puts $handle "# New registers, their leaf buffer and distance (um), and their chain"
foreach line $clock_report {
  puts $handle "clock $line"
}
foreach line $scan_report {
  puts $handle "scan $line"
}
close $handle

# Buffer the new loads of each tight cone input beside its driver
set eco_buffer BUFx2_ASAP7_75t_[vt_tag [lindex $block_vts 0]]
set dbu [$block getDbUnitsPerMicron]
set isolated 0
dict for {input entry} $tight_inputs {
  lassign $entry inst pin slack
  set driver_pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "lib_pin_name==$pin"]
  set loads {}
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $cells_before [[$iterm getInst] getName]]} {
      lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  incr isolated
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $eco_buffer -net [get_nets -of_objects $driver_pin] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${eco_prefix}isolate_$isolated -net_name ${eco_prefix}isolate_net_$isolated
  puts "ECO: [llength $loads] new loads of [get_full_name $driver_pin] behind ${eco_prefix}isolate_$isolated"
}
if {$isolated > 0} {
  eco_legalize
}

global_connect
flow_check_supplies
flow_write 11_eco_patched

# Nets whose pins changed or moved since the start
lassign [eco_snapshot] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set changed [dict exists $moved [[$iterm getInst] getName]]
  }
  if {$changed} {
    dict set touched $name 1
  }
}
dict for {name pins} $nets_before {
  if {![dict exists $nets_after $name]} {
    dict set touched $name 1
  }
}
puts "ECO: [dict size $touched] nets touched"

# Time the block on its own extraction for every untouched net and on placement estimates for
# the rest. The resizer's repair is not used here, because it times every net on estimates and
# then reworks paths that the extraction shows to be clean.
proc eco_parasitics {} {
  global flow_out start_build touched
  set handle [open $flow_out/eco_touched_nets.txt w]
  puts $handle [join [lsort [dict keys $touched]] \n]
  close $handle
  puts [exec $::env(PYTHON) scripts/spef_drop_nets.py $start_build/views/guastalla_ec_TT.spef \
    $flow_out/eco_touched_nets.txt $flow_out/eco_kept.spef]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_out/eco_kept.spef
  }
}

eco_parasitics
puts "ECO: after the patch, [eco_timing]"
report_checks -path_delay min -group_path_count 20 -format end > $flow_out/11_eco_patch_hold.rpt

# Slew and load limits, repaired only if the patch breaks one
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical > 0} {
  puts "ECO: $electrical slew and load violations after the patch"
  repair_design -slew_margin $block_slew_margin -cap_margin $block_cap_margin
  slice_keep_masters
  eco_parasitics
}

# Setup must meet the margin as patched
if {[worst_slack -max] < $eco_setup_margin} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
  flow_fail "setup [format %.1f [worst_slack -max]] ps after the patch, under the [format %.1f $eco_setup_margin] ps margin"
}

# Repair hold with a buffer before each endpoint under the margin, a round at a time
set hold_buffer $eco_buffer
set hold_count 0
foreach round {1 2 3 4 5 6} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    dict set endpoints [get_full_name [$path pin]] [$path pin]
  }
  if {[dict size $endpoints] == 0} {
    break
  }
  puts "ECO: hold round $round, [dict size $endpoints] endpoints under [format %.1f $eco_hold_margin] ps"
  dict for {name pin} $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      flow_fail "hold endpoint $name is not an instance pin"
    }
    dict set touched [[$iterm getNet] getName] 1
    incr hold_count
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${eco_prefix}hold_$hold_count -net_name ${eco_prefix}hold_net_$hold_count
    dict set touched ${eco_prefix}hold_net_$hold_count 1
  }
  eco_parasitics
}
if {[worst_slack -min] < $eco_hold_margin || [worst_slack -max] < $eco_setup_margin} {
  flow_fail "after $hold_count hold buffers, [eco_timing]"
}
rename design_is_routed {}
rename eco_design_is_routed design_is_routed
puts "ECO: $hold_count hold buffers, [eco_timing]"

# Legalize the repair's new cells
eco_legalize

# Clear the wires of every net whose pins changed or moved since the 1.0 database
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
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set changed [dict exists $moved [[$iterm getInst] getName]]
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: $added cells added, $resized resized, [llength $removed] removed,\
  [expr {[dict size $moved] - $added - $resized}] moved, $cleared more nets cleared"
global_route -end_incremental -congestion_report_file $flow_out/11_congestion.rpt

# Every net left without a wire must have a guide, or the detailed route passes it over
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 &&
      [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  flow_fail "[llength $unguided] nets have neither a wire nor a guide: [join [lrange $unguided 0 9] {, }]"
}

# Keep the ECO's wires off the free tracks beside the clock wires. Each new wire beside a
# clock wire adds coupling capacitance to the clock net and delay to every register below it:
# without the keep-outs, the lane 1 branch net above the latest register gained 2.92 fF and
# the skew over registers at SS rose from 72.3 to 75.9 ps. The keep-outs take only tracks
# that release 1.0 leaves free, and stand clear of the macros' pins and obstructions. They
# are the shapes of one special net of their own, at the layer's wire width, because the
# router takes a routing obstruction for a wide shape and would keep every wire on the next
# track away from it as well, release 1.0's too. The net is made only for the detailed
# route, since the placement check counts every cell under its shapes as blocked, and it is
# removed once the route is done.
puts [exec $::env(PYTHON) scripts/clock_keepouts.py $start_build/12_final.def $flow_out/eco_clock_keepouts.tcl \
  --layers [join $eco_keepout_layers ,] --pitches $eco_keepout_pitches --cross-nets [join $eco_keepout_cross_nets ,]]
source $flow_out/eco_clock_keepouts.tcl
set tech [$db getTech]

# Each macro's box with the halo, on every layer that its pins or obstructions use. A
# keep-out on such a layer is cut where it crosses the box; on the layers above, where
# the macro has nothing, it runs on over it.
set macro_boxes {}
set halo [expr {round($eco_keepout_macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set macro_layers {}
  foreach obstruction [$master getObstructions] {
    dict set macro_layers [[$obstruction getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          dict set macro_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  set box [$inst getBBox]
  foreach layer_name [dict keys $macro_layers] {
    dict lappend macro_boxes $layer_name [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Parts of a keep-out outside the given boxes, cut along its length
proc keepout_pieces {rect boxes} {
  set pieces [list $rect]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$x1 >= $bx2 || $x2 <= $bx1 || $y1 >= $by2 || $y2 <= $by1} {
        lappend next $piece
      } elseif {$x2 - $x1 >= $y2 - $y1} {
        if {$bx1 > $x1} {
          lappend next [list $x1 $y1 $bx1 $y2]
        }
        if {$bx2 < $x2} {
          lappend next [list $bx2 $y1 $x2 $y2]
        }
      } else {
        if {$by1 > $y1} {
          lappend next [list $x1 $y1 $x2 $by1]
        }
        if {$by2 < $y2} {
          lappend next [list $x1 $by2 $x2 $y2]
        }
      }
    }
    set pieces $next
  }
  return $pieces
}

if {[$block findNet eco_clock_keepout] ne "NULL"} {
  flow_fail "the start database already has a net eco_clock_keepout"
}
set keepout_net [odb::dbNet_create $block eco_clock_keepout]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set keepouts 0
set keepouts_cut 0
foreach keepout $eco_clock_keepouts {
  set layer_name [lindex $keepout 0]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    flow_fail "keep-out on unknown layer $layer_name"
  }
  set boxes [expr {[dict exists $macro_boxes $layer_name] ? [dict get $macro_boxes $layer_name] : {}}]
  set pieces [keepout_pieces [lrange $keepout 1 4] $boxes]
  if {[llength $pieces] != 1 || [lindex $pieces 0] ne [lrange $keepout 1 4]} {
    incr keepouts_cut
  }
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    # A piece shorter than two pitches is left out, as the keep-outs themselves are
    if {max($x2 - $x1, $y2 - $y1) < 2 * [$layer getPitch]} {
      continue
    }
    odb::dbSBox_create $keepout_wire $layer $x1 $y1 $x2 $y2 STRIPE
    incr keepouts
  }
}
puts "ECO: $keepouts routing keep-out shapes beside the clock wires, $keepouts_cut keep-outs cut at a macro"

# Route the changed nets. The router can stop on a pin without access (DRT-1231), also on
# nets that were not touched: the wires of every net on that pin's instance are then
# destroyed and the route runs again.
set attempts 0
while 1 {
  set route [list detailed_route -output_drc $flow_out/11_eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
  if {![catch {tee -variable route_log $route} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || [incr attempts] > $eco_route_attempts} {
    flow_fail "detailed route stopped: $message"
  }
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      flow_fail "detailed route stopped on $pin, which names no instance"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ECO: detailed route stopped without access to [lmap {match pin} $pins {set pin}], routing again"
}
set router_violations [drt::detailed_route_num_drvs]
puts "ECO: $router_violations router violations after the ECO route"
odb::dbNet_destroy $keepout_net
if {[$block findNet eco_clock_keepout] ne "NULL"} {
  flow_fail "the keep-out net is still in the database"
}
puts "ECO: keep-out net with $keepouts shapes removed"
set antenna_nets [check_antennas -report_file $flow_out/11_antennas.rpt]
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets nets break the antenna rules after the ECO route"
}
if {![slice_check]} {
  flow_fail "slice columns moved"
}
set unrouted [flow_unrouted_nets]
if {[llength $unrouted] > 0} {
  flow_fail "[llength $unrouted] nets have no wire after the ECO route: [join [lrange $unrouted 0 9] {, }]"
}
set open_ports [flow_open_ports]
if {[llength $open_ports] > 0} {
  flow_fail "[llength $open_ports] ports have no wire on their pin: [join [lrange $open_ports 0 9] {, }]"
}
flow_write 11_eco
write_def $flow_out/11_eco.def
set handle [open $flow_out/11_eco.summary w]
puts $handle "router_violations $router_violations"
puts $handle "cells_added $added"
puts $handle "cells_resized $resized"
puts $handle "cells_removed [llength $removed]"
close $handle
if {$router_violations > 0} {
  flow_fail "$router_violations router violations remain"
}

