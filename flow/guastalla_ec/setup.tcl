# Guastalla-EC block settings

set block_top guastalla_ec
set block_macros {fakeram7_256x32 fakeram_32x46}
set block_sdc constraints/func.sdc

# Synthesis
set block_clock_period_ps 887.784
set block_vts {LVT}
set block_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Floorplan
set block_utilization 0.54
set block_aspect 2.0
set block_core_margin 1.08
set block_north_strip_rows 10
set block_macro_halo 2.0
set block_history_west_channel 6.0
set block_history_channel 4.0
set block_stack_height 90.0
set block_lane_column_gap 0.0

# Slice columns, east of the coefficient macros
set block_slice_gap 1.0
set block_slice_product_offset 24.0
set block_slice_accumulator_offset 6.0

# Placement and repair
set block_place_density 0.65
set block_place_padding 1
set block_setup_margin 12
set block_hold_margin 10
# Hold margin over the global-route estimate. A 10 ps margin there left 2.6 ps after extraction.
set block_route_hold_margin 15
set block_slew_margin 20
set block_cap_margin 20
