# Floorplan settings

# The aspect ratio is height over width, so the core is 1.4 times as wide as
# tall. The bottom margin of 3.24 um (12 rows) puts the core's south edge, and with it
# the lower banks' pins, on the M4 track grid.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.7142857
export CORE_MARGIN = 3.24 2.16 2.16 2.16

export FOOTPRINT_TCL = $(DMU_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DMU_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DMU_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DMU_FLOW_DIR)/pdn.tcl
