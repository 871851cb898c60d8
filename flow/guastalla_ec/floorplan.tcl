# Guastalla-EC floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the fixed outline, frozen with the RTL
set rows 295
set core_width 159.30
set die_width 161.46
set die_height 81.81
set margin $block_core_margin
set core_height [expr {$rows * $row_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
if {abs($core_width - $block_aspect * $core_height) > 1e-6 ||
    abs($core_right + $margin - $die_width) > 1e-6 || abs($core_top + $margin - $die_height) > 1e-6} {
  flow_fail [format "the fixed die of %.2f x %.2f um no longer matches the aspect %.1f and the margin of %.2f um in the setup" \
    $die_width $die_height $block_aspect $margin]
}

# Stop rather than resize when the netlist no longer suits the fixed core. A point either
# side of the target is the spread that the floorplan check allows.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_tolerance 0.01
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, fixed core %.3f x %.3f um, %d rows, %.2f%% utilization" \
  $cell_area $macro_area $core_width $core_height $rows [expr {100 * $utilization}]]
if {abs($utilization - $block_utilization) > $utilization_tolerance} {
  flow_fail [format "the synthesized area of %.1f um2 fills the fixed core of %.1f um2 to %.2f%%, more than %.0f point from %.0f%%, so the outline needs a new derivation" \
    [expr {$cell_area + $macro_area}] [expr {$core_width * $core_height}] [expr {100 * $utilization}] \
    [expr {100 * $utilization_tolerance}] [expr {100 * $block_utilization}]]
}

initialize_floorplan -site $platform_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Bands: register port strip in the north, then one band a lane, echo lanes first
set coefficient_macros {}
foreach inst [find_insts fakeram_32x46] {
  if {![regexp {gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    flow_fail "coefficient macro [$inst getName] belongs to no lane"
  }
  dict set coefficient_macros $lane $inst
}
set lanes [dict size $coefficient_macros]
set lane_bands [flow_lane_bands $lanes $block_north_strip_rows]
set strip_bottom [lindex [dict get $lane_bands 0] 1]
set band_height [expr {$strip_bottom - [lindex [dict get $lane_bands 0] 0]}]
puts [format "Floorplan: %d lanes in bands of %.2f um" $lanes $band_height]

# History macros in the west band, pins facing east
set history_echo [[$block findInst u_history_echo.u_ram.u_macro] getMaster]
set history_height [microns [$history_echo getHeight]]
set history_width [microns [$history_echo getWidth]]
set history_x [expr {$core_left + $block_history_west_channel}]
set echo_y [snap_down [expr {$strip_bottom - $block_macro_halo - $history_height}] $row_height $core_bottom]
if {$core_height >= $block_stack_height} {
  set adj_x $history_x
} else {
  set adj_x [expr {$history_x + $history_width + $block_history_channel}]
}
set adj_y $core_bottom
place_macro -macro_name u_history_echo.u_ram.u_macro -location [list $history_x $echo_y] -orientation MY
place_macro -macro_name u_history_adj.u_ram.u_macro -location [list $adj_x $adj_y] -orientation MY
set west_band_right [expr {$adj_x + $history_width}]

# Coefficient macros in two staggered columns, even lanes west, so that
# vertical neighbours in a column stand two bands apart
set coefficient_master [[dict get $coefficient_macros 0] getMaster]
set coefficient_width [microns [$coefficient_master getWidth]]
set coefficient_height [microns [$coefficient_master getHeight]]
if {2 * $band_height < $coefficient_height + 2 * $block_macro_halo} {
  flow_fail "bands of $band_height um are too low for two coefficient macros a column"
}
set column_pitch [expr {$coefficient_width + 2 * $block_macro_halo + $block_lane_column_gap}]
set column_x [list [expr {$west_band_right + 2 * $block_macro_halo + $block_lane_column_gap}]]
lappend column_x [expr {[lindex $column_x 0] + $column_pitch}]
dict for {lane inst} $coefficient_macros {
  lassign [dict get $lane_bands $lane] band_bottom band_top
  set y [expr {($band_top + $band_bottom - $coefficient_height) / 2}]
  set y [expr {min(max($y, $core_bottom), $strip_bottom - $coefficient_height)}]
  set y [snap_down $y $row_height $core_bottom]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x [expr {$lane % 2}]] $y] -orientation MY
}

# Fix the macros and block their halos for placement
foreach inst [find_insts fakeram*] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [expr {int(round($block_macro_halo * $dbu))}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Taps and end caps, the platform's cell and distance
set tap_master TAPCELL_ASAP7_75t_[vt_tag [lindex $block_vts 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_macro_halo -halo_width_y $block_macro_halo

# Pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_region {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

set pin_size {0.024 0.24}

# The M5 track nearest to x um. The router reaches a pin only from a track: off the grid
# (DRT-0421), the ECO route left the clk port without a wire.
proc m5_track_x {x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set target [expr {round($x * $dbu)}]
  set best ""
  foreach track [$grid getGridX] {
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# Clock and reset at the southwest corner, configuration clock and reset at the north-west end,
# each on the M5 track nearest to 1 or 2 um.
# place_pin centres a pin on its location, so each stands half its length inside the edge.
set pin_inset [expr {[lindex $pin_size 1] / 2}]
set clock_x [m5_track_x 1.0]
set reset_x [m5_track_x 2.0]
place_pin -pin_name clk -layer M5 -location [list $clock_x $pin_inset] -pin_size $pin_size
place_pin -pin_name rst_n -layer M5 -location [list $reset_x $pin_inset] -pin_size $pin_size
place_pin -pin_name cfg_clk -layer M5 -location [list $clock_x [expr {$die_height - $pin_inset}]] -pin_size $pin_size
place_pin -pin_name cfg_rst_n -layer M5 -location [list $reset_x [expr {$die_height - $pin_inset}]] -pin_size $pin_size

set middle [expr {$die_height / 2}]
set echo_top [expr {$echo_y + $history_height}]
set adj_top [expr {$adj_y + $history_height}]
set_io_pin_constraint -group -order -pin_names [ports_matching {ref_echo_*}] \
  -region [pin_region left [expr {$middle + 6}] $echo_top]
set_io_pin_constraint -group -order -pin_names [ports_matching {rx_*}] \
  -region [pin_region left [expr {$middle - 6}] [expr {$middle + 6}]]
set_io_pin_constraint -group -order -pin_names [ports_matching {ref_adj_*}] \
  -region [pin_region left $adj_y [expr {$middle - 6}]]
set_io_pin_constraint -group -order -pin_names [ports_matching {out_*}] \
  -region [pin_region right [expr {$middle - 8}] [expr {$middle + 8}]]
set_io_pin_constraint -pin_names [ports_matching {reg_*}] \
  -region [pin_region top 4.0 [expr {$die_width - 4.0}]]
set_io_pin_constraint -pin_names [ports_matching {scan_*}] \
  -region [pin_region bottom 4.0 [expr {$die_width / 2}]]
place_pins -hor_layers M4 -ver_layers M5

# Power grid: rails on M1 and M2, straps on M5 to M8, block pins on M8
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 and V7 cuts closer than the rules allow, so give them a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}

# Macros: M5 straps over their M4 supply pins, joined to the core grid on M6.
# The grid's halo is half the placement halo. At the full halo the rail of the first row
# beyond it can lose its vias where the halo edge falls inside that row.
define_pdn_grid -name macros -macro -cells {fakeram7_256x32 fakeram_32x46} -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$block_macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
