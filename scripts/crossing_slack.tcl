# Slack of the paths between clk and axi_clk

foreach name {CROSSING_DB CROSSING_CORNER CROSSING_MODE CROSSING_SPEF CROSSING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CROSSING_CORNER)
set mode $::env(CROSSING_MODE)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "corner $corner is not SS, TT or FF"
}
if {$mode ni {func shift}} {
  error "mode $mode is not func or shift"
}

# Load one corner, the routed database and its parasitics
set variable [dict get $libraries $corner]
foreach file [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
  if {![string match fakeram* [file tail $file]] && ![string match *_${corner}_* [file tail $file]]} {
    error "$file is not a $corner library"
  }
  read_liberty $file
}
foreach name {CROSSING_DB CROSSING_SPEF} {
  if {![file readable $::env($name)]} {
    error "$::env($name) cannot be read"
  }
}
read_db $::env(CROSSING_DB)
set divider [lindex [exec grep -m1 DIVIDER $::env(CROSSING_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(CROSSING_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(DMU_FLOW_DIR)/dmu_$mode.sdc
set_propagated_clock [all_clocks]

# Worst path each way, with the number of endpoints
set rows {}
set status 0
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend rows [format "%-8s %-8s %-6s %6s %10s  %s" $from $to $check 0 - "no timed path"]
      puts "$mode $corner $from to $to $check: no timed path"
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    lappend rows [format "%-8s %-8s %-6s %6d %10.1f  %s" $from $to $check [llength $paths] $slack $endpoint]
    puts [format "%s %s %s to %s %s: %d endpoints, worst %.1f ps at %s" $mode $corner $from $to $check \
      [llength $paths] $slack $endpoint]
    if {$slack < 0} {
      set status 1
    }
  }
}

set out [open $::env(CROSSING_REPORT) w]
puts $out "# Paths between clk and axi_clk, $mode mode at $corner, slack in ps, from scripts/crossing_slack.tcl"
puts $out "# database $::env(CROSSING_DB)"
puts $out "# parasitics $::env(CROSSING_SPEF)"
puts $out [format "%-8s %-8s %-6s %6s %10s  %s" from to check ends slack "worst endpoint"]
foreach row $rows {
  puts $out $row
}
close $out
if {$status} {
  error "a path between clk and axi_clk misses its check in $mode mode at $corner"
}
