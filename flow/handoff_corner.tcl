# Hand-off views of one corner

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_DIR)
set name [string tolower $corner]
set variables {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $variables $corner]} {
  error "HANDOFF_CORNER is $corner, not one of [dict keys $variables]"
}

# Print the time since the last step
set started [clock milliseconds]
proc step_done {step} {
  global started
  set now [clock milliseconds]
  puts [format "Time %-24s %6.1f s" $step [expr {($now - $started) / 1000.0}]]
  set started $now
}

# Read only this corner's cell libraries and the SRAM view. Several corners
# in one session give the fast model the slow clock-to-output.
set libraries [concat $::env([dict get $variables $corner]) $::env(ADDITIONAL_LIBS)]
foreach library $libraries {
  if {![string match *fakeram* $library] && ![string match *_${corner}_* [file tail $library]]} {
    error "$library is not a $corner library"
  }
  puts "Reading [file tail $library]"
  read_liberty $library
}
read_db $database
step_done "libraries and database"

# Extract with the platform's rules, which hold one process corner
define_process_corner -ext_model_index 0 $name
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $folder dmu_$name.spef]
write_spef $spef
step_done "extraction"

# Read the SPEF back, so that the model is timed on the file as written
read_spef $spef
report_parasitic_annotation -report_unannotated
step_done "SPEF read back"

# Time against the built tree, with no source latency, because
# write_timing_model adds it into the model
set ::clock_tree_built 1
read_sdc $::env(DMU_FLOW_DIR)/dmu_model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Record each clock's insertion delay. Port budgets count from the mean
# arrival at the registers, as sign-off measures it.
source /opt/signoff/sdc.tcl
set latency [open [file join $folder dmu_$name.latency] w]
puts $latency "# Mean clock arrival at the registers in ps, $corner"
foreach clock {clk axi_clk} {
  set mean [mean_clock_arrival $clock]
  puts $latency [format "%s %.1f" $clock $mean]
  puts [format "Mean arrival of %-8s %6.1f ps" $clock $mean]
}
close $latency

# Write the model
write_timing_model -library_name dmu_$name -cell_name dmu [file join $folder dmu_$name.lib]
step_done "timing model"
