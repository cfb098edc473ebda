# ROUTER OPTIONS OF THE BANK BACK END
# The port registers must stay within 30 ps of the mean arrival, so the tree may spend no
# skew on timing.
export CTS_ARGS = -max_skew 20 -apply_ndr half

# The detailed router keeps the clock trunk nets on their trunk layers.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/clock_layers.tcl
