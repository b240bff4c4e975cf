# Final report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join $::env(DMU_FLOW_DIR) timing_summary.tcl]
source [file join $::env(DMU_FLOW_DIR) spare_names.tcl]

# Read both corners, each with the SRAM view
define_corners slow fast
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the extracted parasitics for each corner, then the functional mode
# against the built tree. Read them again, because a load set after them is
# timed wrongly until they are.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(DMU_FLOW_DIR)/dmu_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

# Record cells, timing and both trees
set summary [open $::env(DMU_BUILD_DIR)/final_report.txt w]
dmu_cell_summary $summary
dmu_spare_summary $summary
dmu_timing_summary $summary
dmu_clock_summary $summary [dmu_crossing_registers]
close $summary
foreach corner {slow fast} side {max min} {
  report_checks -scenes $corner -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/final_worst_$side.rpt
  report_checks -scenes $corner -path_delay $side -group_path_count 20 -format end \
    >> $::env(REPORTS_DIR)/final_worst_$side.rpt
}

# Write the clock nets as lines from driver to load for the tree picture
set block [ord::get_db_block]
set lines [open $::env(DMU_BUILD_DIR)/clock_lines.txt w]
set core [$block getCoreArea]
puts $lines "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $lines "sram [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    lassign [[lindex [$bterm getBPins] 0] getBBox] box
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
  } else {
    lassign [$driver getAvgXY] found x0 y0
  }
  set kind [expr {[string match *axi_clk* [$net getName]] ? "axi" : ([string match *gated_clk* [$net getName]] ? "gated" : "clk")}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x1 y1
    puts $lines "$kind $x0 $y0 $x1 $y1"
  }
}
close $lines
