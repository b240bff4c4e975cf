# Clock tree settings

# Build the tree from SLVT buffers. In a trial on run 4's placement they cut
# the mean insertion delay at SS from 395 to 355 ps, all else unchanged, and
# run 5's tree had a mean of 352.6 ps.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# Leaf clusters of 20 um need the leaf split after the tree (cts_finish.tcl).
# Without it run 5's first tree had one buffer drive 13 registers on both
# sides of the blue column at 150 ps of clock slew at SS.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20

# Buffer long tree edges while the tree is built. In run 3's routed
# database a BUFx8 of level 5 drove a leaf buffer 117 um away, whose input
# slewed 0.49 ns at TT, and the register arrivals spread over 221.8 ps at SS
# against 125.7 ps estimated after the tree.
export CTS_BUF_DISTANCE = 60

# Cluster the clock gates in groups of up to 20 within 20 um. The tree
# builder puts them on a tree of their own, by default in groups of 4
# within 176 um, and in run 4 then delayed the register tree by 62 buffers
# to meet it, against 25 with these settings. CTS_ARGS replaces the settings
# above, so it repeats them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size 20 -macro_clustering_max_diameter 20 \
  -buf_list {$(CTS_BUF_LIST)}

export PRE_CTS_TCL = $(DMU_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(DMU_FLOW_DIR)/cts_finish.tcl

# Time the tree stage at TT as well, because sign-off holds the clock slew
# to its limit at TT and the port-register skew at every corner. The later
# stages keep the two corners of the route settings.
do-4_1_cts: export CORNERS = slow typical fast
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair timing in the hook, after the constraints are read again against
# the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export DMU_SDC = $(DMU_FLOW_DIR)/dmu_flow.sdc
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5
