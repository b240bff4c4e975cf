# Constraint check of the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DMU_FLOW_DIR)/names.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set sdc [file tail $::env(DMU_CHECK_SDC)]
set failures 0

# Read the constraints. A name that matches nothing is only a warning, so
# every warning counts as a miss.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(DMU_CHECK_SDC)} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING.*$} $log]
if {$read_error} {
  puts "FAIL  $sdc: $message"
  incr failures
} elseif {$warnings} {
  puts "FAIL  $sdc: $warnings warnings"
  incr failures
} else {
  puts "PASS  $sdc: read without warnings"
}

# Check that every endpoint and register is clocked and constrained. The
# synchronizers' first stages are bounded only by the resets' set_max_delay,
# which check_setup counts as unconstrained. The spare flops' clock pins are
# tied low on purpose, and check_setup lists them as unclocked: those lines
# pass only when the count that heads them is of spare clock pins alone.
if {$::env(DMU_CHECK_SETUP)} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set findings {}
  set unclocked_count -1
  set spare_clocks 0
  foreach line [split [utl::teeStringEnd] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There * unconstrained endpoint*" $line]} continue
    if {[string match "$::dmu_sync_pattern/D" $line]} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      set unclocked_count $count
      continue
    }
    if {[regexp {^spare_\S+_flop_\d+/CLK$} $line]} {
      incr spare_clocks
      continue
    }
    lappend findings $line
  }
  if {$unclocked_count >= 0 && $unclocked_count != $spare_clocks} {
    lappend findings "$unclocked_count unclocked register pins, of which $spare_clocks are spare flop clock pins"
  }
  puts "check_setup: $spare_clocks spare flop clock pins tied low, not counted"
  if {[llength $findings]} {
    puts "FAIL  check_setup: [llength $findings] findings, first: [lindex $findings 0]"
    incr failures
  } else {
    puts "PASS  check_setup: every endpoint and register constrained"
  }
}

if {$failures} {
  exit 1
}
