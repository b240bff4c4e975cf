# Routing settings

# Leave timing repair to an ECO on the routed database. In run 3, hold
# repair on global-route parasitics worked through 1,913 endpoints at about
# 3 iterations a minute and was stopped.
export SKIP_INCREMENTAL_REPAIR = 1

# Report each corner on global-route parasitics
export POST_GLOBAL_ROUTE_TCL = $(DMU_FLOW_DIR)/groute_finish.tcl

# Bound detailed routing. The router counts its iterations from 0 and runs
# iteration 3 as well, so this allows four. On 14 threads run 3 took 43, 75
# and 45 minutes for the first three, so a whole pass to GDS and sign-off
# still does not fit one working session. The markers that remain are
# reported by the router and by sign-off.
export DETAILED_ROUTE_END_ITERATION = 3
