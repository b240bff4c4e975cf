# Clock arrival by clock driver

foreach name {CLOCK_LATENCY_DB CLOCK_LATENCY_CORNER CLOCK_LATENCY_SPEF CLOCK_LATENCY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CLOCK_LATENCY_CORNER)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "corner $corner is not SS, TT or FF"
}
set variable [dict get $libraries $corner]
foreach file [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
  if {![string match fakeram* [file tail $file]] && ![string match *_${corner}_* [file tail $file]]} {
    error "$file is not a $corner library"
  }
  read_liberty $file
}
foreach name {CLOCK_LATENCY_DB CLOCK_LATENCY_SPEF} {
  if {![file readable $::env($name)]} {
    error "$::env($name) cannot be read"
  }
}
read_db $::env(CLOCK_LATENCY_DB)
set divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_LATENCY_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(CLOCK_LATENCY_SPEF)
sta::set_path_divider /
source $::env(DMU_FLOW_DIR)/timing_summary.tcl
set ::clock_tree_built 1
read_sdc $::env(DMU_FLOW_DIR)/dmu_func.sdc
set_propagated_clock [all_clocks]

# Measure each clock with two drivers on the clock pins: the constraints'
# BUFx4 and a BUFx24
set drivers [list \
  "BUFx4 (constraints)" {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $pins} \
  "BUFx24" {set_driving_cell -lib_cell BUFx24_ASAP7_75t_R -pin Y $pins}]
set rows {}
foreach {label command} $drivers {
  foreach clock {clk axi_clk} {
    set pins [get_ports $clock]
    eval $command
  }
  foreach clock {clk axi_clk} {
    set arrivals [dmu_arrivals $clock]
    set corner_name [lindex [dict keys [lindex $arrivals 1]] 0]
    lassign [dmu_spread $arrivals $corner_name] count mean low high
    lappend rows [format "%-20s %-8s %6d %8.1f %8.1f %8.1f" $label $clock $count $mean $low $high]
    puts "Driver $label, $clock at $corner: mean $mean ps over $count registers"
  }
}

set out [open $::env(CLOCK_LATENCY_REPORT) w]
puts $out "# Register clock arrival at $corner (ps) by the driver of the clock pins, from scripts/clock_latency.tcl"
puts $out "# database $::env(CLOCK_LATENCY_DB)"
puts $out "# parasitics $::env(CLOCK_LATENCY_SPEF)"
puts $out [format "%-20s %-8s %6s %8s %8s %8s" driver clock regs mean earliest latest]
foreach row $rows {
  puts $out $row
}
close $out
puts "Wrote $::env(CLOCK_LATENCY_REPORT)"
