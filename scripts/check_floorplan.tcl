# Guastalla-EC floorplan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/guastalla_ec/setup.tcl

set database $::env(CHECK_DATABASE)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  error "CHECK_STAGE must be floorplan or placed, not '$stage'"
}
set chains_required [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) eq "1"}]

puts "check_floorplan: $database at the $stage stage"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0

proc judge {ok name figure} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $name $figure]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $figure]
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Strip the escapes that Verilog names keep in the database
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Gap between two boxes, zero where they touch or overlap
proc box_gap {a b} {
  set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
  set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
  return [expr {max($dx, $dy)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Sort the instances
set macros {}
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    lappend logic_cells $inst
    set logic_area [expr {$logic_area + $area}]
  }
}

# Check the settings against the plan
judge [expr {abs($block_utilization - 0.54) < 1e-9}] "setting utilization" "block_utilization $block_utilization (plan 0.54)"
judge [expr {abs($block_aspect - 2.0) < 1e-9}] "setting aspect" "block_aspect $block_aspect (plan 2.0)"
judge [expr {$block_north_strip_rows >= 8}] "setting north strip" "block_north_strip_rows $block_north_strip_rows (plan at least 8)"
judge [expr {$block_macro_halo >= 2.0}] "setting halo" "block_macro_halo $block_macro_halo um (plan at least 2)"

# Judge utilization only where the core was sized. Whole rows and sites move it by well under a point,
# so a larger offset means the core was sized from another netlist than this one.
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set figure [format "%.2f%% of %.1f um2 (cells %.1f, macros %.1f, taps %.1f um2 more)" \
  $utilization $core_area $logic_area $macro_area $tap_area]
if {$stage eq "floorplan"} {
  judge [expr {abs($utilization - 54.0) <= 1.0}] "utilization" "$figure, target 54 +/- 1"
} else {
  puts [format "NOTE  %-22s %s, judged at the floorplan stage only" "utilization" $figure]
}

# Check the outline, twice as wide as tall. The die adds about 1 um a side to the core, hence its looser bound.
set core_ratio [expr {$core_width / $core_height}]
set die_ratio [expr {$die_width / $die_height}]
judge [expr {abs($core_ratio - 2.0) <= 0.02}] "core aspect" [format "%.3f x %.3f um, %.4f (2 +/- 1%%)" $core_width $core_height $core_ratio]
judge [expr {abs($die_ratio - 2.0) <= 0.06}] "die aspect" [format "%.3f x %.3f um, %.4f (2 +/- 3%%)" $die_width $die_height $die_ratio]
set core_rows [expr {$core_height / $row_height}]
judge [expr {abs($core_rows - round($core_rows)) < 1e-6}] "core rows" [format "%.4f rows of %.3f um" $core_rows $row_height]

# Count one coefficient macro a lane and two history macros
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\[([0-9]+)\]\.} [plain [$inst getName]] -> lane]} {
    dict set lanes $lane 1
  }
}
set lane_count [dict size $lanes]
judge [expr {$lane_count >= 4 && $lane_count <= 8}] "lanes" "$lane_count (4 to 8)"
judge [expr {[llength $macros] == $lane_count + 2}] "macro count" "[llength $macros] (lanes plus two: [expr {$lane_count + 2}])"

set expected [dict create u_history_echo.u_ram.u_macro fakeram7_256x32 u_history_adj.u_ram.u_macro fakeram7_256x32]
foreach lane [dict keys $lanes] {
  dict set expected "gen_lane\[$lane\].u_lane.u_coefficient_ram.u_macro" fakeram_32x46
}
set missing {}
dict for {name master} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    lappend missing "$name ($master)"
  }
}
judge [expr {[llength $missing] == 0}] "macro names" [expr {[llength $missing] ? "missing [join $missing {, }]" : "every lane and history has its own macro"}]

# Check that every macro faces east
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    lappend turned "[plain [$inst getName]] [$inst getOrient]"
  }
}
judge [expr {[llength $turned] == 0}] "macro orientation" [expr {[llength $turned] ? [join $turned {, }] : "all [llength $macros] in MY"}]

# Check that the macros lie inside the core
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [plain [$inst getName]]
  }
}
judge [expr {[llength $outside] == 0}] "macros in core" [expr {[llength $outside] ? [join $outside {, }] : "all inside"}]

# Check that the halos of neighbouring macros never overlap
set needed [expr {2 * $block_macro_halo}]
set closest ""
set closest_gap 1e9
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set gap [microns [box_gap [$first getBBox] [$second getBBox]]]
    if {$gap < $closest_gap} {
      set closest_gap $gap
      set closest "[plain [$first getName]] and [plain [$second getName]]"
    }
  }
}
judge [expr {$closest_gap >= $needed - 1e-6}] "macro spacing" [format "%.3f um between %s (at least %.1f)" $closest_gap $closest $needed]

# Measure the north strip above the highest macro
set highest [$core yMin]
foreach inst $macros {
  set highest [expr {max($highest, [[$inst getBBox] yMax])}]
}
set strip_rows [expr {[microns [expr {[$core yMax] - $highest}]] / $row_height}]
judge [expr {$strip_rows >= 8 - 1e-6}] "north strip" [format "%.1f rows above the highest macro (at least 8)" $strip_rows]

# Look for placed logic cells inside a macro halo
if {$stage eq "placed"} {
  set halo [expr {round($block_macro_halo * $dbu)}]
  set intruders {}
  set unplaced 0
  foreach inst $logic_cells {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
          [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
        lappend intruders [plain [$inst getName]]
        break
      }
    }
  }
  judge [expr {$unplaced == 0}] "cells placed" "$unplaced of [llength $logic_cells] logic cells unplaced"
  judge [expr {[llength $intruders] == 0}] "macro keep-out" \
    "[llength $intruders] cells inside a $block_macro_halo um halo[expr {[llength $intruders] ? ", first [join [lrange $intruders 0 2] {, }]" : ""}]"
}

# Find the edge and position of every signal pin
set pins {}
set unplaced_pins {}
set protruding {}
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend unplaced_pins [$bterm getName]
    continue
  }
  foreach shape $boxes {
    if {[$shape xMin] < [$die xMin] || [$shape yMin] < [$die yMin] || [$shape xMax] > [$die xMax] || [$shape yMax] > [$die yMax]} {
      lappend protruding [$bterm getName]
    }
  }
  # The router reaches a pin only from a track of its layer, across the layer's direction
  foreach shape $boxes {
    set layer [$shape getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
    } else {
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
    }
    if {$centre ni $tracks} {
      lappend off_track [format "%s %s %.3f" [$bterm getName] [$layer getName] [microns $centre]]
    }
  }
  set box [lindex $boxes 0]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layers [lsort -unique [lmap shape $boxes {[$shape getTechLayer] getName}]]
  dict set pins [$bterm getName] [list $edge $x $y $layers]
}
judge [expr {[llength $unplaced_pins] == 0}] "pins placed" [expr {[llength $unplaced_pins] ? "unplaced: [join [lrange $unplaced_pins 0 4] {, }]" : "all [dict size $pins] signal pins"}]
set protruding [lsort -unique $protruding]
judge [expr {[llength $protruding] == 0}] "pins inside die" [expr {[llength $protruding] ? "crossing the die edge: [join [lrange $protruding 0 4] {, }]" : "every pin shape"}]
judge [expr {[llength $off_track] == 0}] "pins on tracks" [expr {[llength $off_track] ? "[llength $off_track] pin shapes off their layer's tracks: [join [lrange $off_track 0 4] {, }]" : "every pin shape centred on a track of its layer"}]

# Check a group of pins for its edge and, where given, its span along that edge in um
proc check_pins {label pattern edge {low ""} {high ""}} {
  global pins
  set names [lsort -dictionary [dict keys $pins $pattern]]
  if {[llength $names] == 0} {
    judge 0 $label "no pin matches $pattern"
    return
  }
  set wrong {}
  set positions {}
  foreach name $names {
    lassign [dict get $pins $name] found x y
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend positions $along
    if {$found ne $edge || ($low ne "" && ($along < $low || $along > $high))} {
      lappend wrong "$name [format {%s %.2f} $found $along]"
    }
  }
  set span [format "%.2f to %.2f um" [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  set where [expr {$low eq "" ? $edge : [format "%s %.2f to %.2f um" $edge $low $high]}]
  if {[llength $wrong] == 0} {
    judge 1 $label "[llength $names] pins $span, on $where"
  } else {
    judge 0 $label "[llength $wrong] of [llength $names] off $where: [join [lrange $wrong 0 3] {, }]"
  }
}

proc macro_span {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set box [$inst getBBox]
  return [list [microns [$box yMin]] [microns [$box yMax]]]
}

set third [expr {$die_height / 3}]
set tenth [expr {$die_width / 10}]
check_pins "pins rx" rx_* west $third [expr {2 * $third}]
check_pins "pins ref_echo" ref_echo_* west {*}[macro_span u_history_echo.u_ram.u_macro]
check_pins "pins ref_adj" ref_adj_* west {*}[macro_span u_history_adj.u_ram.u_macro]
check_pins "pins out" out_* east $third [expr {2 * $third}]
check_pins "pins reg" reg_* north
check_pins "pins cfg" cfg_* north 0 $tenth
check_pins "pins clk" clk south 0 $tenth
check_pins "pins rst_n" rst_n south 0 $tenth
check_pins "pins scan" scan_* south

# Check each reset pin beside its clock
foreach {reset clock} {rst_n clk cfg_rst_n cfg_clk} {
  if {[dict exists $pins $reset] && [dict exists $pins $clock]} {
    lassign [dict get $pins $reset] - reset_x
    lassign [dict get $pins $clock] - clock_x
    set distance [expr {abs($reset_x - $clock_x)}]
    judge [expr {$distance <= 5.0}] "pins $reset by $clock" [format "%.2f um apart (at most 5)" $distance]
  } else {
    judge 0 "pins $reset by $clock" "one of the two has no placed pin"
  }
}

# Check the layers: signal pins up to M7, supply pins on M8
proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set high_pins {}
dict for {name pin} $pins {
  foreach layer [lindex $pin 3] {
    if {[layer_level $layer] > [layer_level M7]} {
      lappend high_pins "$name $layer"
    }
  }
}
judge [expr {[llength $high_pins] == 0}] "signal pin layers" [expr {[llength $high_pins] ? [join [lrange $high_pins 0 4] {, }] : "none above M7"}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  judge [expr {$layers eq "M8"}] "supply pins [$bterm getName]" [expr {[llength $layers] ? "on [join $layers {, }]" : "no pins"}]
}

set high_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level M8]} {
        lappend high_straps "[$net getName] [$layer getName]"
      }
    }
  }
}
set high_straps [lsort -unique $high_straps]
judge [expr {[llength $high_straps] == 0}] "grid layers" [expr {[llength $high_straps] ? [join $high_straps {, }] : "none above M8"}]

# Highest routing level that a net's wire reaches
proc wire_top_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

set routed 0
set high_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  incr routed
  if {[wire_top_level $wire] > [layer_level M7]} {
    lappend high_nets [plain [$net getName]]
  }
}
judge [expr {[llength $high_nets] == 0}] "signal wire layers" \
  [expr {[llength $high_nets] ? "[llength $high_nets] of $routed routed nets above M7, first [join [lrange $high_nets 0 2] {, }]" : "$routed routed nets, none above M7"}]

# Follow each scan input through buffers to its scan output
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next scan flop or scan output that a net reaches through repeaters
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [sinks_of $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater [$inst getMaster]]} {
        lappend nets [output_of $inst]
      }
    }
  }
  return $found
}

# The clock port that drives a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater [$driver getMaster]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "$master [plain [$driver getName]]"
    }
  }
  return unknown
}

set scan_flops {}
foreach inst $logic_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set stitched 0
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [next_in_chain [$bterm getNet]]] > 0} {
    set stitched 1
  }
}

if {!$stitched} {
  if {$chains_required} {
    judge 0 "scan chains" "not stitched, and chains were asked for"
  } else {
    puts [format "NOTE  %-22s %s" "scan chains" "not stitched yet, not judged ([llength $scan_flops] scan flops)"]
  }
} else {
  set chained {}
  set chain_spans {}
  for {set index 0} {$index < 8} {incr index} {
    set label "scan chain $index"
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set span {}
    set clocks {}
    set last ""
    set problem ""
    while {$problem eq ""} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        set problem "after [expr {$last eq {} ? "scan_in\[$index\]" : [plain [$last getName]]}] it reaches [llength $next] scan inputs or outputs"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$index\]"} {
          set problem "ends on $item"
        }
        break
      }
      if {[dict exists $chained [$item getId]]} {
        set problem "loops back to [plain [$item getName]]"
        break
      }
      dict set chained [$item getId] $index
      incr length
      set box [$item getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$length == 1} {
        set span [list $x $x]
      } else {
        set span [list [expr {min($x, [lindex $span 0])}] [expr {max($x, [lindex $span 1])}]]
      }
      dict set clocks [clock_root $item] 1
      set last $item
      set net [output_of $item]
    }
    # Expect chain 7 on cfg_clk, because the SDC times scan_in[7] and scan_out[7] on that clock.
    set wanted [expr {$index == 7 ? "cfg_clk" : "clk"}]
    if {$problem eq "" && [dict keys $clocks] ne $wanted} {
      set problem "clocked by [join [dict keys $clocks] {, }], not $wanted alone"
    }
    if {$problem eq "" && $last ne "" && [string match *stage1_q* [plain [$last getName]]]} {
      set problem "ends on the synchronizer first stage [plain [$last getName]]"
    }
    judge [expr {$problem eq "" && $length > 0}] $label [expr {$problem eq "" ? "$length flops on $wanted" : $problem}]
    if {$length > 0} {
      dict set chain_spans $index $span
    }
  }
  set loose [expr {[llength $scan_flops] - [dict size $chained]}]
  judge [expr {$loose == 0}] "scan coverage" "[dict size $chained] of [llength $scan_flops] scan flops on the eight chains"

  # Hold each chain's two ports on the south edge under its own flops. The allowance covers
  # the snap to an M5 track and the step past a neighbouring pin.
  set allowance 1.0
  for {set index 0} {$index < 8} {incr index} {
    set label "scan ports $index"
    set ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
    if {![dict exists $chain_spans $index]} {
      judge 0 $label "chain $index has no flops to measure"
      continue
    }
    lassign [dict get $chain_spans $index] low high
    set problems {}
    set positions {}
    foreach port $ports {
      if {![dict exists $pins $port]} {
        lappend problems "$port has no placed pin"
        continue
      }
      lassign [dict get $pins $port] edge x
      lappend positions [format %.2f $x]
      if {$edge ne "south"} {
        lappend problems "$port on the $edge edge"
      } elseif {$x < $low - $allowance || $x > $high + $allowance} {
        lappend problems [format "%s at %.2f um" $port $x]
      }
    }
    set where [format "flops %.2f to %.2f um, %.1f um allowed" $low $high $allowance]
    if {[llength $problems] == 0} {
      judge 1 $label "at [join $positions { and }] um, $where"
    } else {
      judge 0 $label "[join $problems {, }], $where"
    }
  }

  # Expect the clk chains' ports in chain order from west to east. Chain 7 is left out,
  # because its flops lie mostly in the north strip and span several clk columns.
  set order_problems {}
  set previous ""
  for {set index 0} {$index < 7} {incr index} {
    set xs {}
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      if {[dict exists $pins $port]} {
        lappend xs [lindex [dict get $pins $port] 1]
      }
    }
    if {[llength $xs] != 2} {
      lappend order_problems "chain $index lacks a pin"
      continue
    }
    if {$previous ne "" && [tcl::mathfunc::min {*}$xs] <= [lindex $previous 1]} {
      lappend order_problems [format "chain %d at %.2f um is not east of chain %d at %.2f um" \
        $index [tcl::mathfunc::min {*}$xs] [lindex $previous 0] [lindex $previous 1]]
    }
    set previous [list $index [tcl::mathfunc::max {*}$xs]]
  }
  judge [expr {[llength $order_problems] == 0}] "scan port order" \
    [expr {[llength $order_problems] ? [join [lrange $order_problems 0 2] {; }] : "chains 0 to 6 from west to east"}]
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
