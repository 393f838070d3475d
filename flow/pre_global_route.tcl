# Before global routing

# Keep less routing capacity in hand above M4
# M5 to M7 carry the west-to-east buses over the macros, where no pins stand,
# and the power straps already take their share of M5 and M6. The platform's
# quarter on every layer left M6 over its capacity over the macros of column
# pairs B and C. M2 to M4 keep the quarter for the pins of the cells.
set_global_routing_layer_adjustment M5-M7 0.10

# Repair with the routing stage's own margins
# The placement's hold margin padded against ideal clocks. Sign-off's timing
# of the routed design read pass-through inputs up to 6 ps worse than the
# flow's own extraction, so setup keeps a margin here.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_SLACK_MARGIN)

# Time mode shift beside mode func
source [file join [file dirname [info script]] shift_mode.tcl]
