# ROUTER OPTIONS OF THE TOP BACK END
# The global-route hook turns the router's noise cures off first, and the repair on extracted
# wires after detailed routing is the router's own.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/top_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/top_routed_timing.tcl
