# Guastalla-EC ECO settings

# Repair margins over the routed layout's extracted parasitics (ps)
set eco_setup_margin 5
set eco_hold_margin 5

# Parasitics of the routed layout, {corner} standing for ss or ff. The flow extracts its own
# unless ECO_SPEF names others, such as the last sign-off run's parasitics.
set eco_spef $::env(FLOW_OUT)/10_route.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set eco_spef $::env(ECO_SPEF)
}

# Router passes in each detailed route of the ECO
set eco_route_iterations 64
