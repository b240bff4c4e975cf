# Clock tree settings

# Build the tree from SLVT buffers, which cut the insertion delay at SS from
# about 395 to 320 ps on run 4's placement, and the spread with it. Leaf
# clusters within 20 um made the tree builder drive 13 sinks on both sides
# of the blue column from one buffer, at 150 ps of slew at SS, so they stay
# at 40 um.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40

# Buffer long tree edges while the tree is built. In run 3's routed
# database a BUFx8 of level 5 drove a leaf buffer 117 um away, whose input
# slewed 0.49 ns at TT, and the register arrivals spread over 221.8 ps at SS
# against 125.7 ps estimated after the tree.
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(DMU_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(DMU_FLOW_DIR)/cts_finish.tcl

# Repair timing in the hook, after the constraints are read again against
# the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export DMU_SDC = $(DMU_FLOW_DIR)/dmu_flow.sdc
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5
