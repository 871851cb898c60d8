# Guastalla-EC clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_vt [vt_tag [lindex $block_vts 0]]
set clock_buffers [lmap size {4 8 12f} {string cat BUFx${size}_ASAP7_75t_ $clock_vt}]
set clock_root_buffer BUFx12f_ASAP7_75t_$clock_vt

# Take the memory clock pins off their nets. Left on, the tree builder gives the
# memories a tree of their own, which clocks them well ahead of the registers.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set memory_clocks $inst [[$pin getNet] getName]
  $pin disconnect
}
puts "Clock: [dict size $memory_clocks] memory clock pins detached"

# Upsize each clock gate and move it to the centre of its registers. It drives
# the root of its own subtree, which an x1 drives slowly from where placement left it.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_$clock_vt]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst swapMaster $gate_master]} {
    flow_fail "cannot upsize [$inst getName]"
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr gates
}
puts "Clock: $gates clock gates upsized and centred on their registers"

# Give the registers of the west band a branch of their own, rooted in the
# channel beside the history macros. The builder's points for that quarter
# fall on the macros and are pushed east of the coefficient columns, 45 um
# from the registers at the west pins.
set west_edge [[$block getCoreArea] xMax]
foreach inst [dict keys $memory_clocks] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
set clock_net [$block findNet clk]
set west_net [odb::dbNet_create $block clk_west]
$west_net setSigType CLOCK
set sum_y 0
set west_registers 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $west_edge} {
    $iterm disconnect
    $iterm connect $west_net
    incr sum_y $y
    incr west_registers
  }
}
set west_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_west]
[$west_buffer findITerm A] connect $clock_net
[$west_buffer findITerm Y] connect $west_net
$west_buffer setLocation [expr {[[$block getCoreArea] xMin] + $dbu}] [expr {$sum_y / $west_registers}]
$west_buffer setPlacementStatus PLACED
puts "Clock: $west_registers registers west of [expr {double($west_edge) / $dbu}] um on their own branch"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable

# Give each register far from its leaf buffer a copy of that buffer beside it, on the
# same parent net. A few registers stand apart from the rest of their gated clock's
# leaf (three of lane 2 about 80 um away), and their clock pins missed the 60 ps slew
# limit at TT by 3 ps while the tree builder counted them in the leaf's cluster.
set far_limit [expr {30 * $dbu}]
set split 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf* [$leaf getName]]} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $far_limit} {
      continue
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$split]
    set net [odb::dbNet_create $block clknet_split_$split]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "Clock: $split registers more than [expr {$far_limit / $dbu}] um from their leaf buffer given one of their own"

# Buffers of a tree below a net, down to the clock gates and registers
proc clock_tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $inst
        lappend nets $output
      }
    }
  }
  return $found
}

# Leaf buffers, which drive registers and no buffer or clock gate, dummy loads
# aside. A buffer that drives clock gates is early by their subtrees' delay.
proc clock_leaf_buffers {net} {
  set leaves {}
  foreach buffer [clock_tree_buffers $net] {
    set registers 0
    set others 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr registers
      } elseif {![string match clkload* [$inst getName]]} {
        incr others
      }
    }
    if {$registers > 0 && $others == 0} {
      lappend leaves $buffer
    }
  }
  return $leaves
}

# Hang each memory on a strong buffer of its own at its clock pin, fed from the
# parent net of the nearest leaf of its clock's tree, so that it shares the
# registers' arrival. Its 25 fF pin would slow that leaf's registers if it joined them.
set hung 0
dict for {inst net_name} $memory_clocks {
  set leaves [clock_leaf_buffers [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    flow_fail "the $net_name tree has no leaf buffer for [$inst getName]"
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set name [string map {\\ "" . _ [ _ ] ""} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_memory_$name]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set leaf_net [odb::dbNet_create $block clknet_memory_$name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr hung
}
puts "Clock: $hung memories hung on the register tree"
global_connect
