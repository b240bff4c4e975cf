# Routing settings

# Leave timing repair to an ECO on the routed database. In run 3, hold
# repair on global-route parasitics worked through 1,913 endpoints at about
# 3 iterations a minute and was stopped.
export SKIP_INCREMENTAL_REPAIR = 1

# Report each corner on global-route parasitics
export POST_GLOBAL_ROUTE_TCL = $(DMU_FLOW_DIR)/groute_finish.tcl

# Stop detailed routing after three iterations. On this design each of the
# first iterations takes about an hour on 7 threads (run 2), so the bound
# keeps a whole pass to GDS and sign-off within one working session. The
# markers that remain are reported by the router and by sign-off.
export DETAILED_ROUTE_END_ITERATION = 3
