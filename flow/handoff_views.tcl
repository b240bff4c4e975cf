# Hand-off abstract and netlists

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_DIR)

# Print the time since the last step
set started [clock milliseconds]
proc step_done {step} {
  global started
  set now [clock milliseconds]
  puts [format "Time %-24s %6.1f s" $step [expr {($now - $started) / 1000.0}]]
  set started $now
}

# Read one corner's libraries, which tell logic cells from physical-only ones
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $database
step_done "libraries and database"

# Write the abstract with every used layer blocked over the whole block.
# The pins stay at the edges, and the supply pins on M9 as the grid has them.
write_abstract_lef -bloat_occupied_layers [file join $folder dmu.lef]
step_done "abstract"

# Write the netlist for timing and simulation without supplies or
# physical-only cells, and the one for LVS with supply ports and every cell
write_verilog -remove_cells [find_physical_only_masters] [file join $folder dmu.v]
write_verilog -include_pwr_gnd [file join $folder dmu_power.v]
step_done "netlists"
