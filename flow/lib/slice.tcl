# Slice columns

# Column order from west to east
set slice_groups {delay_line_q product_re_q product_re_carry_q product_im_q product_im_carry_q accumulator_re_q accumulator_im_q}

# Scripted registers of every lane: dict lane -> column -> bit -> inst.
# Delay-line columns are named delay_line_q.SAMPLE.
proc slice_registers {} {
  set registers {}
  set pattern {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane\.(delay_line_q|product_re_q|product_re_carry_q|product_im_q|product_im_carry_q|accumulator_re_q|accumulator_im_q)((\\?\[[0-9]+\\?\])+)}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName] -> lane group indices]} {
      continue
    }
    set index [regexp -all -inline {[0-9]+} $indices]
    if {$group eq "delay_line_q"} {
      lassign $index sample bit
      set column $group.$sample
    } else {
      set column $group
      set bit [lindex $index 0]
    }
    dict set registers $lane $column $bit $inst
  }
  return $registers
}

proc slice_columns {lane_registers} {
  set columns {}
  foreach group $::slice_groups {
    if {$group eq "delay_line_q"} {
      foreach column [lsort -dictionary [dict keys $lane_registers delay_line_q.*]] {
        lappend columns $column
      }
    } elseif {[dict exists $lane_registers $group]} {
      lappend columns $group
    }
  }
  return $columns
}

proc slice_coefficient_macro {lane} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_32x46" &&
        [regexp "^gen_lane\\\\?\\\[$lane\\\\?\\\]\\." [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# Rows and fixed cells that a column must fit between
proc slice_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Row segments by their lower edge: dict y -> list of {x_min x_max orient}
proc slice_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

proc slice_column_fits {x width y_bottom rows row_height obstacles row_segments} {
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y_bottom + $row * $row_height}]
    set inside 0
    if {[dict exists $row_segments $y]} {
      foreach segment [dict get $row_segments $y] {
        lassign $segment x_min x_max
        if {$x_min <= $x && $x + $width <= $x_max} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      return 0
    }
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $row_height} {
        return 0
      }
    }
  }
  return 1
}

# Place each lane's columns east of its coefficient macro, one flop a row,
# bit 0 lowest, then fix them and keep their masters
proc slice_place {slice_left bands product_offset accumulator_offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set all_obstacles [slice_obstacles]
  set row_segments [slice_rows]
  set placed 0

  set registers [slice_registers]
  if {[dict size $registers] == 0} {
    flow_fail "no slice registers found"
  }
  dict for {lane lane_registers} $registers {
    lassign [dict get $bands $lane] band_bottom band_top
    set columns [slice_columns $lane_registers]
    set height 0
    foreach column $columns {
      set height [expr {max($height, [dict size [dict get $lane_registers $column]])}]
    }
    set band_rows [expr {int(round(($band_top - $band_bottom) * $dbu / $row_height))}]
    if {$height > $band_rows} {
      flow_fail "lane $lane needs $height rows, its band has $band_rows"
    }
    set y_bottom [expr {int(round($band_bottom * $dbu)) + (($band_rows - $height) / 2) * $row_height}]
    set y_top [expr {$y_bottom + $height * $row_height}]
    set obstacles {}
    foreach box $all_obstacles {
      if {[lindex $box 1] < $y_top && $y_bottom < [lindex $box 3]} {
        lappend obstacles $box
      }
    }

    set x [expr {int(round($slice_left * $dbu))}]
    set previous_group ""
    foreach column $columns {
      set group [lindex [split $column .] 0]
      if {$group ne $previous_group} {
        if {$group eq "product_re_q"} {
          set x [expr {$x + int(round($product_offset * $dbu))}]
        } elseif {$group eq "accumulator_re_q"} {
          set x [expr {$x + int(round($accumulator_offset * $dbu))}]
        }
      }
      set previous_group $group
      set bits [dict get $lane_registers $column]
      set width 0
      dict for {bit inst} $bits {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
      }

      # Snap to the site grid, then step east past taps and row ends
      set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      set limit [$core xMax]
      while {![slice_column_fits $x $width $y_bottom $height $row_height $obstacles $row_segments]} {
        incr x $site_width
        if {$x + $width > $limit} {
          flow_fail "no room for lane $lane column $column"
        }
      }

      foreach bit [lsort -integer [dict keys $bits]] {
        set inst [dict get $bits $bit]
        set y [expr {$y_bottom + $bit * $row_height}]
        foreach segment [dict get $row_segments $y] {
          lassign $segment x_min x_max orient
          if {$x_min <= $x && $x < $x_max} {
            $inst setOrient $orient
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        odb::dbStringProperty_create $inst slice_master [[$inst getMaster] getName]
        incr placed
      }
      lappend obstacles [list $x $y_bottom [expr {$x + $width}] [expr {$y_bottom + $height * $row_height}]]
      set x [expr {$x + $width + $site_width}]
    }
  }
  puts "Slice: $placed registers placed in [dict size $registers] lanes"
  return $placed
}

# Put back the masters that the resizer changed. dont_touch would keep them too, but
# the resizer then fails to buffer nets that reach them (RSZ-3006 on scan_en).
proc slice_keep_masters {} {
  set db [ord::get_db]
  set restored 0
  dict for {lane lane_registers} [slice_registers] {
    dict for {column bits} $lane_registers {
      dict for {bit inst} $bits {
        set property [odb::dbStringProperty_find $inst slice_master]
        if {$property eq "NULL"} {
          flow_fail "[$inst getName] has no recorded master"
        }
        set master [$property getValue]
        if {[[$inst getMaster] getName] ne $master} {
          if {![$inst swapMaster [$db findMaster $master]]} {
            flow_fail "cannot restore [$inst getName] to $master"
          }
          incr restored
        }
      }
    }
  }
  puts "Slice: $restored registers restored to their masters"
}

# Every scripted register in its column, bit 0 lowest, one row a bit, and the
# columns of a lane in order east of its coefficient macro
proc slice_check {} {
  set block [ord::get_db_block]
  set errors {}
  set checked 0
  set registers [slice_registers]
  if {[dict size $registers] == 0} {
    lappend errors "no slice registers found"
  }
  dict for {lane lane_registers} $registers {
    set macro [slice_coefficient_macro $lane]
    if {$macro eq "NULL"} {
      lappend errors "lane $lane has no coefficient macro"
      continue
    }
    set previous_x [[$macro getBBox] xMax]
    set previous_column "coefficient macro"
    foreach column [slice_columns $lane_registers] {
      set bits [dict get $lane_registers $column]
      set expected [lsort -integer [dict keys $bits]]
      # The lowest carry bits of a carry-save product are constant and synthesis removes them, so a carry
      # column may start above bit 0. Every column must be gapless.
      set lowest 0
      if {[string match *_carry_q $column]} {
        set lowest [lindex $expected 0]
      }
      if {[lindex $expected 0] != $lowest || [lindex $expected end] - $lowest != [llength $expected] - 1} {
        lappend errors "lane $lane $column has bits $expected"
      }
      set column_x ""
      set previous_y ""
      set row_height ""
      foreach bit $expected {
        set inst [dict get $bits $bit]
        incr checked
        if {![$inst isPlaced]} {
          lappend errors "[$inst getName] is not placed"
          continue
        }
        set property [odb::dbStringProperty_find $inst slice_master]
        if {$property ne "NULL" && [$property getValue] ne [[$inst getMaster] getName]} {
          lappend errors "[$inst getName] is no longer a [$property getValue]"
        }
        lassign [$inst getLocation] x y
        if {$column_x eq ""} {
          set column_x $x
          set row_height [[$inst getMaster] getHeight]
        } elseif {$x != $column_x} {
          lappend errors "[$inst getName] is off its column ($x, column at $column_x)"
        }
        if {$previous_y ne "" && $y != $previous_y + $row_height} {
          lappend errors "[$inst getName] is not one row above bit [expr {$bit - 1}]"
        }
        set previous_y $y
      }
      if {$column_x ne "" && $column_x <= $previous_x} {
        lappend errors "lane $lane $column is not east of its $previous_column"
      }
      if {$column_x ne ""} {
        set previous_x $column_x
        set previous_column $column
      }
    }
  }
  foreach error [lrange $errors 0 19] {
    puts "Slice check: $error"
  }
  if {[llength $errors] > 0} {
    puts "Slice check: FAIL, [llength $errors] errors in $checked registers"
    return 0
  }
  puts "Slice check: PASS, $checked registers in [dict size $registers] lanes"
  return 1
}
