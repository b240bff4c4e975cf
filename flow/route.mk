# Routing settings

# Repair design rules, setup and hold on global-route parasitics at both
# corners, after the tree's repair has taken most of the hold misses
export SKIP_INCREMENTAL_REPAIR = 0

# Keep global routing off the lower layers, where run 3's detailed-route
# markers were
export PRE_GLOBAL_ROUTE_TCL = $(DMU_FLOW_DIR)/groute_prepare.tcl

# Report each corner on global-route parasitics
export POST_GLOBAL_ROUTE_TCL = $(DMU_FLOW_DIR)/groute_finish.tcl

# Detailed-route settings, in a file of their own so that a change there
# reruns only detailed routing
include $(DMU_FLOW_DIR)/droute.mk
