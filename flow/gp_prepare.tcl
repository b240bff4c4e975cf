# Global placement preparation: fence each color's table registers and
# their write logic into its lane
source [file join $::env(DMU_FLOW_DIR) fences.tcl]
dmu_create_fences [ord::get_db_block]
