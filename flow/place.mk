# Placement settings

# Spread the lanes' logic. At 0.62, run 3's lanes were packed to 55-69% of
# a 21 x 20 um bin while the control strip and the corridor stayed nearly
# empty, and most detailed-route markers lay in the densest lane. At 0.52
# the placer still packed the fenced tables to that density in half their
# strip, while the cells fill only 31% of the core outside the SRAMs.
export PLACE_DENSITY = 0.42
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_TCL = $(DMU_FLOW_DIR)/gp_prepare.tcl
export POST_GLOBAL_PLACE_TCL = $(DMU_FLOW_DIR)/gp_finish.tcl
export POST_RESIZE_TCL = $(DMU_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DMU_FLOW_DIR)/place_finish.tcl

# Leave a site free on each side of a cell at detailed placement, for pin
# access on M1 and M2. Run 4's detailed router left 1,275 of its 2,824
# markers on M2, most of them end-of-line keep-outs between abutting cells.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
