# Routing settings

# Repair after global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export ROUTE_HOLD_SLACK_MARGIN = 5
export ROUTE_SETUP_SLACK_MARGIN = 10
