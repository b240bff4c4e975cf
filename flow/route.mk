# Routing settings

# Repair on global-route parasitics, then report each corner
export POST_GLOBAL_ROUTE_TCL = $(DMU_FLOW_DIR)/groute_finish.tcl
