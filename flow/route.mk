# Routing settings

# Repair after global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# Hold keeps 10 ps: on run route-09 the extracted routing read port inputs of
# mode shift up to 6.6 ps worse than global routing had, and sign-off's
# extraction read hold about 4 ps worse than the flow's on route-08.
export ROUTE_HOLD_SLACK_MARGIN = 10
export ROUTE_SETUP_SLACK_MARGIN = 10

# Scan enable tree check after global routing
# Sign-off's limit is 320 ps. Detailed routing starts only with every tree pin
# 60 ps under it, because sign-off's extraction read up to 4% more than the
# flow's and global routing is only an estimate of the wires.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export ENABLE_TREE_SLEW_LIMIT = 260
