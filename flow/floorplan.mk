# Floorplan settings

# The die is 1.4 times as wide as tall, and the synthesized cells and SRAMs
# (23,610.5 um2) fill 54.0% of the core. The bottom margin of 3.24 um
# (12 rows) puts the core's south edge, and with it the lower banks' pins,
# on the M4 track grid. The core is 650 rows by 4,610 sites.
export DIE_AREA = 0 0 253.26 180.90
export CORE_AREA = 2.16 3.24 251.10 178.74

export FOOTPRINT_TCL = $(DMU_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DMU_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DMU_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DMU_FLOW_DIR)/pdn.tcl
