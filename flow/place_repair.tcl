# Timing repair at placement

# Repair setup at the slow corner with the scan chains in; hold waits for the
# clock tree
estimate_parasitics -placement
repair_timing_helper -setup
