# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join $::env(DMU_FLOW_DIR) timing_summary.tcl]
source [file join $::env(DMU_FLOW_DIR) spare_names.tcl]

# Read both corners and the routed database. The second pass, after a
# rerouting first pass, reads the first pass's database and extraction and
# may only swap.
set second_pass [expr {[info exists ::env(DMU_ECO_SECOND_PASS)] && $::env(DMU_ECO_SECOND_PASS)}]
set input [expr {$second_pass ? "eco.odb" : "routed.odb"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(DMU_BUILD_DIR)/$input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set summary [open $::env(DMU_BUILD_DIR)/[expr {$second_pass ? "eco_second_report.txt" : "eco_report.txt"}] w]
set start [clock seconds]

# Write a line to the log and the report
proc note {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

# Return the minutes since the ECO started
proc minutes {} {
  return [format %.1f [expr {([clock seconds] - $::start) / 60.0}]]
}

# Extract the block, then read the result into both corners. ASAP7 has one
# set of extraction rules, so one extraction serves the slow and the fast
# corner alike. Extraction rewrites the routed wires in the database: on run
# 6's routed database it cut their encoded length from 6.35 to 2.89 million
# entries, and the ECO's router then found 811,952 violations. So the routed
# database is extracted in a session of its own (flow/eco_extract.tcl), and
# this session extracts only after its database is written, as the stock
# final report does.
proc extract {spef} {
  puts "Extracting parasitics into [file tail $spef]"
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  foreach corner {slow fast} {
    log_cmd read_spef -corner $corner $spef
  }
}

# Return each signal net's pins with their cell, place and orientation
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Read the parasitics, then the flow constraints against the built tree,
# then the parasitics again. The port budgets count from the registers'
# mean clock arrival as timed when the constraints are read, so the
# parasitics come first, and a load set by the constraints is timed wrongly
# until they are read again.
proc read_parasitics {} {
  set spef [expr {$::second_pass ? "eco.spef" : "eco_routed.spef"}]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_parasitics
log_cmd read_sdc $::env(DMU_FLOW_DIR)/dmu_flow.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Report the routed database
note "Routed database, on extracted parasitics"
dmu_cell_summary $summary
dmu_spare_summary $summary
dmu_timing_summary $summary

# Repair by Vt swaps first. A twin of the same footprint needs no new
# wiring, so where the swaps close timing the route stage's wiring stands.
source [file join $::env(DMU_FLOW_DIR) eco_vt.tcl]
set margins {3.0 2.0}
set vt_swaps [dmu_vt_repair max $margins 3]
incr vt_swaps [dmu_vt_repair min $margins 3]
note [format "Vt swaps: %d, after %s min" $vt_swaps [minutes]]

# Repair slew over the flow's bound first, then setup and hold, since a
# faster twin can take hold below its margin
set slew_swaps [dmu_vt_slew_repair 300.0 [lindex $margins 1]]
note [format "Vt swaps for slew over 300 ps at SS: %d, after %s min" $slew_swaps [minutes]]

# Then give registers still short of setup useful skew by slower twins of
# the clock buffers in front of them, which needs no new wiring either. On
# run 9's routed database the data-path swaps left four endpoints of the
# blue voltage-code stage at up to -9.1 ps, every cell on their paths SLVT,
# and the stage's rerouting path, whose repair read +5.1 ps before
# routing, ended at -15.0 ps after 2 h 25 min of routing.
# A clock swap may take hold at the registers behind the buffer down to
# 0 ps, and Vt swaps of the data paths then restore the hold margin where
# setup allows it.
set skew_swaps [dmu_vt_skew [list [lindex $margins 0] 0.0] 24 60.0]
note [format "Clock Vt swaps for useful skew: %d, after %s min" $skew_swaps [minutes]]
if {$skew_swaps} {
  set vt_swaps [dmu_vt_repair min $margins 3]
  incr vt_swaps [dmu_vt_repair max $margins 3]
  note [format "Vt swaps after the clock swaps: %d, after %s min" $vt_swaps [minutes]]
}

# Then delay the launch of paths still short of hold by slower twins of the
# clock buffers in front of their launching registers, where setup allows
set hold_skew_swaps [dmu_vt_hold_skew $margins 24 60.0]
note [format "Clock Vt swaps for hold: %d, after %s min" $hold_skew_swaps [minutes]]
if {$hold_skew_swaps} {
  set vt_swaps [dmu_vt_repair min $margins 3]
  incr vt_swaps [dmu_vt_repair max $margins 3]
  note [format "Vt swaps after the hold clock swaps: %d, after %s min" $vt_swaps [minutes]]
}
note "After the Vt swaps"
dmu_timing_summary $summary
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
# Count slew and load misses against the flow's limits, which are tighter
# than the specification's, so they decide nothing here. The fanout count
# crashes the timer, and the SDC sets no fanout limit.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
note [format "Worst setup %.2f ps, worst hold %.2f ps, %d slew or load misses" $setup_worst \
  $hold_worst $electrical]

# Decide on hold without the paths from scan_en. The flow times scan_en from
# the clock edge, stricter than a tester needs, and sign-off holds it
# constant in both modes, so such a miss does not call for new wiring. In
# run 15 three of them (-2.8 ps at FF) sent the stage to 103 min of routing.
set hold_decided $hold_worst
if {$hold_worst < 0} {
  set hold_decided 0.0
  set scan_en_misses 0
  set scan_en_worst 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
      incr scan_en_misses
      set scan_en_worst [expr {min($scan_en_worst, $slack)}]
    } else {
      set hold_decided [expr {min($hold_decided, $slack)}]
    }
  }
  note [format "Hold misses from scan_en: %d, worst %.2f ps; worst hold of the other paths %.2f ps" \
    $scan_en_misses $scan_en_worst $hold_decided]
}
set ::dmu_vt_only [expr {$setup_worst >= 0 && $hold_decided >= 0}]

# Write the database with the route stage's wiring and markers when the
# swaps closed timing
if {$second_pass && !$::dmu_vt_only} {
  close $summary
  error "the second pass's Vt swaps left setup or hold short"
}
if {$::dmu_vt_only} {
  note "The Vt swaps closed timing, so the wiring stands"
  log_cmd write_db $::env(DMU_BUILD_DIR)/eco.odb
  log_cmd write_sdc -no_timestamp $::env(DMU_BUILD_DIR)/eco.sdc
  if {!$second_pass} {
    file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/eco_drc.rpt
  }
  define_process_corner -ext_model_index 0 X
  extract $::env(RESULTS_DIR)/eco.spef
  note "After the ECO, on extracted parasitics"
  dmu_cell_summary $summary
  dmu_spare_summary $summary
  dmu_timing_summary $summary
  foreach corner {slow fast} side {max min} {
    report_checks -scenes $corner -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $::env(REPORTS_DIR)/eco_worst_$side.rpt
  }
  note "ECO finished after [minutes] min"
  close $summary
  exit
}

# Remove the fillers and record the cells and the pins of every net
log_cmd remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# Repair setup, then hold, with the margins of the clock tree stage and the
# global-route layer adjustments of the route stage
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental

# Repair slew and load first. Run 5's sign-off found 15 scan_en pins at the
# blue store's word register gate over the slew limit on extracted wires,
# which global-route estimates had kept within it.
puts "Repairing design rules at [minutes] min"
repair_design_helper
puts "Repairing setup at [minutes] min"

# Leave rebuffering and buffer removal out of the setup moves. Both build
# trees from the global routes that are read back from the routed database's
# guides. On run 4's database rebuffering failed on most nets (RSZ-0075) and
# then stopped the repair (RSZ-0074), and buffer removal crashed.
repair_timing_helper -setup -sequence "vt_swap sizeup swap clone split"

# Repair hold only where it misses the Vt swaps' 2 ps margin. Run 8's Vt
# swaps had met hold at every corner, but hold repair to its 5 ps margin
# still added 153 HB4xp67 cells, each of them new wiring for the router.
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
if {$hold_worst < [lindex $margins 1]} {
  puts "Repairing hold at [minutes] min"
  repair_timing_helper -hold
} else {
  note [format "Hold met (worst %.2f ps) after the setup repair, so no hold repair" $hold_worst]
}

# Count the cells that the repair added, resized and removed
set added 0
set resized 0
set added_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    incr added
    dict incr added_masters $master
  } elseif {[dict get $masters $name] ne $master} {
    incr resized
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
note [format "Repair: %d cells added, %d resized, %d removed, after %s min" $added $resized $removed [minutes]]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] {
  note [format "  added %5d %s" $count $master]
}

# Report the repaired netlist before routing. The changed nets are timed
# on their global routes here, the rest on the extracted parasitics.
note "After repair, before routing"
dmu_timing_summary $summary

# Legalize the new and resized cells only. Every other placed cell is
# locked meanwhile, so that its wiring stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wiring of every net whose pins changed or moved. The repair
# drops it itself as it edits a net, so this only catches a net that it
# missed.
set changed 0
set dropped 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
note "Nets changed: $changed, of which $dropped still had wiring, now dropped"
log_cmd global_route -end_incremental

# Write the repaired and legalized database before routing
log_cmd write_db $::env(DMU_BUILD_DIR)/eco_placed.odb

# Route on the route stage's threads and iteration bound. The router
# assigns tracks and runs its iterations over the whole design again, and on
# run 4's database its memory grew about as in the route stage.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set threads [ord::thread_count]
set_thread_count $::env(DMU_ROUTE_THREADS)

# A new cell can take the only access point of an untouched neighbour's pin,
# and the router then stops with DRT-1231. Drop the wiring of the nets named
# in that error as well and route again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  puts "Detailed routing, attempt $attempt, at [minutes] min"
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {![string match *DRT-1231* $message] || $attempt == 3} {
    error $message
  }
  set nets {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $output] {
    foreach word [regexp -all -inline {[^\s()]+} $line] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "DRT-1231 names no pin of a net"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note "Wiring dropped on [$net getName] after DRT-1231"
  }
}
set_thread_count $threads
note "Detailed routing ended after $attempt attempts, at [minutes] min"

# Count the router's markers
set markers 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set markers [$category getMarkerCount]
  }
}
note "Router markers: $markers"

# Check antennas on the new wiring
note "Nets over the antenna rules: [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]"

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database and its constraints before the extraction below
log_cmd write_db $::env(DMU_BUILD_DIR)/eco.odb
log_cmd write_sdc -no_timestamp $::env(DMU_BUILD_DIR)/eco.sdc

# Report the ECO result on freshly extracted parasitics
define_process_corner -ext_model_index 0 X
extract $::env(RESULTS_DIR)/eco.spef
note "After the ECO, on extracted parasitics"
dmu_cell_summary $summary
dmu_spare_summary $summary
dmu_timing_summary $summary
foreach corner {slow fast} side {max min} {
  report_checks -scenes $corner -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/eco_worst_$side.rpt
}
note "ECO finished after [minutes] min"
close $summary
