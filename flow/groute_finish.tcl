# Global route finish

source [file join $::env(DMU_FLOW_DIR) timing_summary.tcl]

# Record timing and cells on global-route parasitics
set summary [open $::env(DMU_BUILD_DIR)/groute_report.txt w]
dmu_cell_summary $summary
dmu_timing_summary $summary
close $summary
