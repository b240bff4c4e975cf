# DMU constraints for the flow

# Time the functional mode with scan_en free, so that the shift paths get
# their hold repair as well
source $::env(DMU_FLOW_DIR)/dmu_func.sdc
unset_case_analysis [get_ports scan_en]

# Time scan_en from the clock edge, stricter than a tester needs, so that
# its pins are constrained and its tree is buffered for timing
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Repair slew to 260 ps, under the library's 320 ps, because routed wires
# slewed up to 27% more than placement estimated (run 4: 406 ps at SS)
set_max_transition 260 [current_design]
