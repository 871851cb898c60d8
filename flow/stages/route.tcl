# Detailed route

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/slice.tcl
flow_load 9_grt
set ::clock_tree_built 1
flow_read_sdc

# Route along the guides kept in the database, within the global route's layers
if {![grt::have_routes]} {
  flow_fail "9_grt.odb holds no global route"
}
set_routing_layers -signal M2-M7 -clock M4-M7

set violations_report $flow_out/10_route_drc.rpt
detailed_route -output_drc $violations_report \
  -droute_end_iter 64 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "Route: $violations router violations"

# Check antennas on the routed wires
set antenna_nets [check_antennas -report_file $flow_out/10_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
  detailed_route -output_drc $violations_report \
    -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $flow_out/10_antennas.rpt]
}

if {![slice_check]} {
  flow_fail "slice columns moved"
}
set open_ports [flow_open_ports]
if {[llength $open_ports] > 0} {
  flow_fail "[llength $open_ports] ports have no wire on their pin: [join [lrange $open_ports 0 9] {, }]"
}

# Write the database and DEF before any extraction, which drops the router's patches
flow_write 10_route
write_def $flow_out/10_route.def

set handle [open $flow_out/10_route.summary w]
puts $handle "router_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets nets break the antenna rules"
}
