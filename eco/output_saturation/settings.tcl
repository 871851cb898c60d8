# Output saturation ECO settings

# New registers, and registers whose next state changes: the core's read data, and the
# configuration side's request, acknowledge, read data and the held access that the
# request carries, since 0x009 now goes to the core
set eco_new_registers {
  u_reduction.out_saturated_q
  u_reg_port_core.status_q[3]
  u_reg_port_core.saturated_q[*]
}
set eco_changed_registers {
  u_reg_port_core.read_data_q[*]
  u_reg_port_cfg.request_q
  u_reg_port_cfg.reg_ack_q
  u_reg_port_cfg.reg_rdata_q[*]
  u_reg_port_cfg.held_write_q
  u_reg_port_cfg.held_addr_q[*]
  u_reg_port_cfg.held_wdata_q[*]
}

# Prefix of the cells and nets that the ECO adds
set eco_prefix eco_sat_

# Chains that may take a new flop: those of clk, since chain 7 shifts on cfg_clk
set eco_clock_chains {0 1 2 3 4 5 6}

# Chain of each new flop, the one whose column holds it once placed. The stage stops if a
# flop lands in another column.
set eco_scan_chain {
  {u_reduction.out_saturated_q} 5
  {u_reg_port_core.status_q[3]} 5
  {u_reg_port_core.saturated_q[0]} 5
  {u_reg_port_core.saturated_q[1]} 5
  {u_reg_port_core.saturated_q[2]} 5
  {u_reg_port_core.saturated_q[3]} 5
  {u_reg_port_core.saturated_q[4]} 5
  {u_reg_port_core.saturated_q[5]} 5
  {u_reg_port_core.saturated_q[6]} 5
  {u_reg_port_core.saturated_q[7]} 5
  {u_reg_port_core.saturated_q[8]} 5
  {u_reg_port_core.saturated_q[9]} 5
  {u_reg_port_core.saturated_q[10]} 5
  {u_reg_port_core.saturated_q[11]} 5
  {u_reg_port_core.saturated_q[12]} 5
  {u_reg_port_core.saturated_q[13]} 5
  {u_reg_port_core.saturated_q[14]} 5
  {u_reg_port_core.saturated_q[15]} 5
}

# A cone input whose driver has less setup slack than this (ps) in release 1.0's extraction
# keeps its release 1.0 loads to itself: the stage hangs its new loads on a buffer beside the
# driver. Without it, the first ECO build gave u_reset_core.stage2_q's output (an SDFHx1) a
# NOR2 about 30 um away. The placement estimate missed most of that branch, and the
# extraction took 45.6 ps from the 44.8 ps that the driver had in release 1.0, leaving the
# reset paths at -0.8 ps at SS. The next tightest cone input has 121.8 ps.
set eco_isolate_slack 100

# New flops that one leaf buffer of the clk tree may take. With no bound, all 18 went to one
# leaf, whose clock-pin slew rose from 26.5 to 46.9 ps.
set eco_leaf_new_sinks 6

# Guard band of the specification (section Guard band), which the ECO must hold over its own
# extraction of the routed layout
set eco_guard_setup 9
set eco_guard_hold 5

# Routing keep-outs beside the clock wires during the ECO route (scripts/clock_keepouts.py):
# the layers, how many pitches away from a clock wire, and the distance (um) from a macro
# within which a keep-out on one of the macro's layers is cut. The clock nets are routed on
# M4 to M7 and reach their pins through M3 and M2; M2 is left to pin access.
set eco_keepout_layers {M3 M4 M5 M6 M7}
set eco_keepout_pitches 2
set eco_keepout_macro_halo 2.0

# Clock nets whose wires also get keep-outs on the layers above and below, so that no new
# wire crosses them there: the lane 1 tree from its clock gate down to the leaf of the latest
# registers (gen_lane[1].u_lane.write_data_q and captured_word_q). With keep-outs on their own
# layer only, these nets still gained 0.74 fF outside coupling and the latest registers 1.4 ps
# more than the earliest one (run record Output saturation ECO, section Clock keep-outs).
set eco_keepout_cross_nets {
  gen_lane[1].u_lane.pipeline_clk
  clknet_0_gen_lane[1].u_lane.pipeline_clk
  clknet_2_1_0_gen_lane[1].u_lane.pipeline_clk
  clknet_leaf_2_gen_lane[1].u_lane.pipeline_clk
}
