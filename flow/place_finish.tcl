# Placement finish

# Repair the setup that legalization cost, then legalize again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement

# Join the supply pins of the buffers and scan cells added since the grid
global_connect
