# Routing settings

# Leave timing repair to an ECO on the routed database. In run 3, hold
# repair on global-route parasitics worked through 1,913 endpoints at about
# 3 iterations a minute and was stopped.
export SKIP_INCREMENTAL_REPAIR = 1

# Keep global routing off the lower layers, where run 3's detailed-route
# markers were
export PRE_GLOBAL_ROUTE_TCL = $(DMU_FLOW_DIR)/groute_prepare.tcl

# Report each corner on global-route parasitics
export POST_GLOBAL_ROUTE_TCL = $(DMU_FLOW_DIR)/groute_finish.tcl

# Detailed-route settings, in a file of their own so that a change there
# reruns only detailed routing
include $(DMU_FLOW_DIR)/droute.mk
