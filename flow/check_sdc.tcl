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
# which check_setup counts as unconstrained.
if {$::env(DMU_CHECK_SETUP)} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set findings {}
  foreach line [split [utl::teeStringEnd] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There * unconstrained endpoint*" $line]} continue
    if {[string match "$::dmu_sync_pattern/D" $line]} continue
    lappend findings $line
  }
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
