# Scan stitching

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
flow_load 6_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_chains 7
set config_chain 7

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net NULL
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Order flops along vertical stripes, up the first and down the next, so that
# an even number of stripes starts and ends the chain at the south edge
proc serpentine {flops} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
  set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set y_values [lsort -integer [lmap entry $by_x {lindex $entry 2}]]
  set height [expr {max([lindex $y_values end] - [lindex $y_values 0], 1)}]

  # Balance the stripes' vertical runs against the steps across each stripe
  set stripes [expr {2 * max(1, int(round(sqrt($count * double($width) / (2.0 * $height)) / 2.0)))}]
  set stripes [expr {min($stripes, 2 * max(1, $count / 2))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set direction [expr {$stripe % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 2 [lrange $by_x $first $last]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Sort the scan flops by clock
set clock_flops {}
set config_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  switch [clock_port $inst] {
    clk {lappend clock_flops $inst}
    cfg_clk {lappend config_flops $inst}
    default {lappend unclocked [$inst getName]}
  }
}
if {[llength $unclocked] > 0} {
  flow_fail "[llength $unclocked] scan flops reach neither clock port: [lrange $unclocked 0 4]"
}
puts "Stitch: [llength $clock_flops] flops on clk, [llength $config_flops] on cfg_clk"

# Cut the clk flops into equal columns from west to east, one a chain
set by_x [lsort -integer -index 1 [lmap flop $clock_flops {list $flop {*}[centre $flop]}]]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $count / $clock_chains}]
  set last [expr {($chain + 1) * $count / $clock_chains - 1}]
  dict set chains $chain [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]
}
dict set chains $config_chain [serpentine $config_flops]

# Keep synchronizer first stages off the chain ends. The nearest other flop
# takes the last place, which leaves the first stage between two flops, where
# scan_en cuts its scan path in func.
dict for {chain flops} $chains {
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [string match *stage1_q* [[lindex $flops $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    flow_fail "chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  dict set chains $chain $flops
}

# Collect what the scan ports must keep clear of on the south edge: the other
# pins, and the M5 straps that reach the core's south edge
set die [$block getDieArea]
set core [$block getCoreArea]
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMin] == [$die yMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box yMin] <= [$core yMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Nearest M5 track to x, in dbu, with a free track between its pin and anything taken.
# East only keeps the clk chains' ports in order, both ways suits chain 7.
proc free_track {x width directions} {
  global taken track_origin track_count track_step
  set index [expr {int(round(double($x - $track_origin) / $track_step))}]
  for {set step 0} {$step < $track_count} {incr step} {
    foreach direction $directions {
      set track [expr {$index + $direction * $step}]
      if {$track < 0 || $track >= $track_count} {
        continue
      }
      set centre [expr {$track_origin + $track * $track_step}]
      set low [expr {$centre - $width / 2 - $track_step}]
      set high [expr {$centre + $width / 2 + $track_step}]
      set clear 1
      foreach span $taken {
        if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $centre
      }
    }
  }
  flow_fail "no free M5 track on the south edge near [expr {double($x) / $::dbu}] um"
}

# Place each chain's ports on the south edge under its first and last flops,
# in the shape that pin placement gave them
set port_floor [$die xMin]
dict for {chain flops} $chains {
  set directions [expr {$chain == $config_chain ? {1 -1} : {1}}]
  set first_x [lindex [centre [lindex $flops 0]] 0]
  set last_x [lindex [centre [lindex $flops end]] 0]
  set flop_xs [lmap flop $flops {lindex [centre $flop] 0}]
  set placed {}
  foreach {port x} [list "scan_in\[$chain\]" $first_x "scan_out\[$chain\]" $last_x] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      flow_fail "no placed pin $port"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$chain != $config_chain} {
      set x [expr {max($x, $port_floor)}]
    }
    set x [free_track $x $width $directions]
    place_pin -pin_name $port -layer M5 \
      -location [list [expr {double($x) / $dbu}] [expr {([$die yMin] + $height / 2.0) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    lappend taken [list [expr {$x - $width / 2}] [expr {$x + $width / 2}]]
    if {$chain != $config_chain} {
      set port_floor $x
    }
    lappend placed [expr {double($x) / $dbu}]
  }
  puts [format "Stitch: chain %d ports at %.3f and %.3f um under flops from %.2f to %.2f um" \
    $chain {*}$placed [expr {[tcl::mathfunc::min {*}$flop_xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$flop_xs] / double($dbu)}]]
}

# Free the scan outputs from the constant that the RTL drives
set tie_nets {}
for {set chain 0} {$chain <= $config_chain} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    flow_fail "no port scan_out\[$chain\]"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    dict set tie_nets [$net getId] $net
  }
}

# Remove the ties and buffers that drove only scan outputs, and rename the
# tie net that other pins share so its port name is free
set removed 0
dict for {id net} $tie_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        flow_fail "scan output net [$net getName] is driven by $master"
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  } elseif {[string match scan_out* [$net getName]]} {
    $net rename scan_tie_low
  }
}
puts "Stitch: scan outputs freed, $removed tie and buffer cells removed"

# Place a port buffer at its pin, on the core edge
proc port_buffer {name bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[vt_tag [lindex $::block_vts 0]]]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$master getWidth]))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from its scan input, buffered at the pin, to its scan output
set chain_file $flow_out/scan_chains.txt
set handle [open $chain_file w]
puts $handle "# Scan chain order, written by flow/stages/stitch.tcl"
puts $handle "# chain position instance"
dict for {chain flops} $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    flow_fail "no net on scan_in\[$chain\]"
  }
  set buffer [port_buffer scan_in_buffer_$chain $input]
  [$buffer findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $net

  set position 0
  set length 0
  set previous $buffer
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    puts $handle "$chain $position [string map {\\ {}} [$flop getName]]"
    set net [[$flop findITerm QN] getNet]
    incr length [distance $previous $flop]
    set previous $flop
    incr position
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer scan_out_buffer_$chain $output]
  [$buffer findITerm A] connect $net
  if {[$block findNet "scan_out\[$chain\]"] ne "NULL"} {
    flow_fail "net scan_out\[$chain\] is still taken"
  }
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  incr length [distance $previous $buffer]
  puts [format "Stitch: chain %d, %d flops, %.0f um from scan_in\[%d\] to scan_out\[%d\]" \
    $chain [llength $flops] [expr {double($length) / $dbu}] $chain $chain]
}
close $handle
puts "Stitch: order written to $chain_file"

# Legalize the port buffers
global_connect
detailed_placement
check_placement -verbose
if {![slice_check]} {
  flow_fail "slice columns moved"
}

flow_check_supplies
flow_read_sdc
estimate_parasitics -placement
flow_check_constraints
report_worst_slack -max
report_worst_slack -min
flow_write 7_stitch
