# Global placement finish: spread the table groups over their strips, remove
# the color fences, so that repair and detailed placement are free to place
# new buffers anywhere, then stitch the scan chains by the placed positions
# and add the spare cell groups, which the detailed placer legalizes
source [file join $::env(DMU_FLOW_DIR) fences.tcl]
dmu_spread_tables [ord::get_db_block]
dmu_remove_fences [ord::get_db_block]
source [file join $::env(DMU_FLOW_DIR) scan_stitch.tcl]
source [file join $::env(DMU_FLOW_DIR) spares.tcl]
