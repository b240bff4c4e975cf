# Hand-off constraints of one mode

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)

# Read every corner, each with the SRAM view and its own SPEF
define_corners ss tt ff
foreach corner {ss tt ff} variable {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)
foreach corner {ss tt ff} {
  read_spef -corner $corner [file join $folder dmu_$corner.spef]
}

# Read the mode against the built tree, and write it with each budget's
# reference register resolved, so that the file stands without the mode's
# arrival procedures. They pick the register nearest the mean at all three
# corners.
set ::clock_tree_built 1
read_sdc $::env(DMU_FLOW_DIR)/dmu_$mode.sdc
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "$mode: $clock budgets count from $pin"
}
write_sdc -no_timestamp [file join $folder dmu_$mode.sdc]
