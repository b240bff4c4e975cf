# Vt-recovery ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join $::env(DMU_FLOW_DIR) timing_summary.tcl]
source [file join $::env(DMU_FLOW_DIR) spare_names.tcl]

set build $::env(DMU_BUILD_DIR)
set summary [open $build/vt_eco_report.txt w]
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

# Read the slow, typical and fast corners, each with the SRAM view. Sign-off
# times hold at all three, so the typical corner is timed here too.
define_corners slow typical fast
foreach corner {slow typical fast} files [list $::env(WC_NLDM_LIB_FILES) $::env(TC_NLDM_LIB_FILES) \
  $::env(BC_NLDM_LIB_FILES)] {
  foreach library [concat $files $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
log_cmd read_db $build/final.odb
set block [ord::get_db_block]

# Read the parasitics that the final stage extracted from the same wires,
# the one file at every corner, since ASAP7 has one set of extraction rules.
# The ECO extracts nothing itself, because extract_parasitics drops the
# router's patches from the wires that it then writes. Read the functional
# mode against the built tree, then the parasitics again, because a load set
# after them is timed wrongly until they are.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow typical fast} {
  log_cmd read_spef -corner $corner $spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(DMU_FLOW_DIR)/dmu_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}

# Return {worst total count endpoints} of one corner and check, with each
# failing endpoint's slack in ps
set endpoint_pins {}
proc timing_state {corner side} {
  set endpoints {}
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set name [get_full_name [$path pin]]
    dict set ::endpoint_pins $name [$path pin]
    if {[dict exists $endpoints $name]} {
      set slack [expr {min($slack, [dict get $endpoints $name])}]
    }
    dict set endpoints $name $slack
  }
  dict for {name slack} $endpoints {
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {![dict size $endpoints]} {
    set path [lindex [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set worst [get_property $path slack]
  }
  return [list $worst $total [dict size $endpoints] $endpoints]
}

# Write the timing of every corner and keep it for the comparison
proc timing_report {} {
  set states {}
  foreach corner {slow typical fast} {
    foreach side {max min} check {setup hold} {
      set state [timing_state $corner $side]
      lassign $state worst total count
      note [format "%-7s %-5s WNS %8.2f ps  TNS %10.2f ps  %d failing endpoints" $corner $check $worst $total $count]
      dict set states $corner,$side $state
    }
  }
  return $states
}

# Write the Liberty slew, capacitance and fanout violators and return
# their count
proc electrical_report {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  return $count
}

# Return {pin count} of the violators in a written electrical report
proc electrical_pins {file} {
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line] && [regexp {^\s*(\S+)} $line -> name]} {
      dict incr pins $name
    }
  }
  close $channel
  return $pins
}

note "Final database, on the final stage's extracted parasitics, at [minutes] min"
dmu_cell_summary $summary
dmu_spare_summary $summary
set timing_before [timing_report]
set electrical_before [electrical_report $::env(REPORTS_DIR)/vt_eco_electrical_before.rpt]
set electrical_pins_before [electrical_pins $::env(REPORTS_DIR)/vt_eco_electrical_before.rpt]
note "Slew, capacitance and fanout violators: $electrical_before"

# Mean leakage of each cell at TT over its Liberty states. It ranks the
# swaps only; the leakage stage reports the figures.
proc liberty_leakage {files} {
  set lines [exec sh -c {zcat -f "$@" | grep -E '^\s*(cell \(|value :)'} sh {*}$files]
  set leakage {}
  set cell ""
  foreach line [split $lines "\n"] {
    if {[regexp {cell \(\s*"?([^)"\s]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {value :\s*([-0-9.eE+]+)} $line -> value]} {
      dict lappend leakage $cell $value
    }
  }
  return [dict map {cell values} $leakage {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}]
}
set leakage [liberty_leakage $::env(TC_NLDM_LIB_FILES)]
note "TT leakage read for [dict size $leakage] cells"

# Return a master's pin shapes and routing obstructions as text, for the
# twin comparison. Implant layers are left out, since they are what differs.
proc master_shapes {master} {
  set terms {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terms [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$box isVia] || $layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $terms] \
    [lsort $obstructions]]
}

# Return the twin of a cell in another flavor if it has the same footprint
# and pin shapes, or an empty string with the reason in the named variable
set twin_found {}
proc twin {name flavor reason_name} {
  upvar 1 $reason_name reason
  set key $name,$flavor
  if {[dict exists $::twin_found $key]} {
    lassign [dict get $::twin_found $key] twin reason
    return $twin
  }
  regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem
  set twin $stem$flavor
  set reason ""
  set db [ord::get_db]
  set master [$db findMaster $name]
  set other [$db findMaster $twin]
  if {$other eq "NULL"} {
    set reason "no $twin in the libraries"
  } elseif {[llength [get_lib_cells -quiet */$twin]] < 3} {
    set reason "no Liberty view of $twin at every corner"
  } elseif {![dict exists $::leakage $twin] || ![dict exists $::leakage $name]} {
    set reason "no TT leakage of $name or $twin"
  } elseif {[master_shapes $master] ne [master_shapes $other]} {
    set reason "$twin differs in size or pin shapes and would need a reroute"
  }
  if {$reason ne ""} {
    set twin ""
  }
  dict set ::twin_found $key [list $twin $reason]
  return $twin
}

# Return the names of the cells whose masters can move a pin's timing: the
# pin's fan-in cone and every cell with a pin on one of the cone's nets. A
# swap outside this set leaves the pin's arrival, slew and load as they are.
proc timing_neighbours {pin} {
  set cells {}
  foreach member [concat [list $pin] [get_fanin -to $pin -flat]] {
    if {![$member is_top_level_port]} {
      dict set cells [get_full_name [$member instance]] 1
    }
    set net [get_nets -quiet -of_objects $member]
    if {$net eq ""} continue
    foreach other [get_pins -quiet -of_objects $net] {
      dict set cells [get_full_name [$other instance]] 1
    }
  }
  return [dict keys $cells]
}

# Fence the failing endpoints. A swap on a side input of a failing path, or
# on a load of one of its nets, changes the slew or load that the path sees
# without moving the swapped cell's own slack, so the per-swap checks miss it.
set fenced {}
set failing {}
dict for {key state} $timing_before {
  foreach name [dict keys [lindex $state 3]] {
    dict set failing $name 1
  }
}
foreach name [dict keys $failing] {
  foreach cell [timing_neighbours [dict get $endpoint_pins $name]] {
    dict set fenced $cell 1
  }
}
note "Failing endpoints at any corner: [dict size $failing], cells in their fan-in or on their nets: [dict size $fenced]"

# Collect the candidates. The clock network (buffers, gates, registers and
# anything else on a clock net), SRAMs, taps, fillers, decaps, tie cells,
# spare cells and cells held by dont_touch keep their masters.
set moves {}
set kept {}
set refused {}
puts "Choosing candidates at [minutes] min"
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kept "SRAM"
    continue
  }
  if {[dmu_is_spare [$db_inst getName]]} {
    dict incr kept "spare cell"
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL)$} $name -> flavor]} continue
  if {[$master getType] ne "CORE" || [string match TIE* $name] || [string match TAPCELL* $name] || \
      [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr kept "tie, tap, filler or decap cell"
    continue
  }
  if {[$db_inst isDoNotTouch]} {
    dict incr kept "dont_touch"
    continue
  }
  set clocked 0
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  if {$clocked} {
    dict incr kept "clock network"
    continue
  }
  if {[dict exists $fenced [get_full_name $inst]]} {
    dict incr kept "fan-in or load of a failing endpoint"
    continue
  }
  set targets [expr {$flavor eq "SL" ? {R L} : {R}}]
  foreach target $targets {
    set other [twin $name $target reason]
    if {$other eq ""} {
      dict incr refused $reason
      continue
    }
    set gain [expr {[dict get $leakage $name] - [dict get $leakage $other]}]
    lappend moves [list $gain $inst $name $other]
  }
}
set moves [lsort -real -decreasing -index 0 $moves]
dict for {reason count} $kept {
  note [format "Kept: %6d %s" $count $reason]
}
dict for {reason count} $refused {
  note [format "Refused: %6d swaps, %s" $count $reason]
}
note "Candidate swaps: [llength $moves], largest TT leakage gain first"

# Swap margins. Setup at every corner keeps 10 ps through a swapped cell,
# twice the repair margin, because each swap pushes its paths down to the
# margin and one bad guess there shows in sign-off. Hold and slew must not
# get worse where they already miss.
set setup_margin 10.0
set slew_bound 300.0
set slow_scene [sta::find_scenes slow]

# Return the worst setup or hold slack in ps over some pins at every corner
proc worst_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Return the worst slew in ps over some pins at the slow corner
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [dmu_pin_slew $pin $::slow_scene])}]
  }
  return $worst
}

# Collect the pins whose slew at SS is already over the bound. A swap can
# slow a slew two stages on as well, as on the scan enable tree, so these are
# checked after every swap too.
set near_limit {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![catch {dmu_pin_slew $pin $slow_scene} slew] && $slew > $slew_bound} {
      lappend near_limit $pin
    }
  }
}
set near_limit_before [lmap pin $near_limit {dmu_pin_slew $pin $slow_scene}]
note "Pins over the slew bound at SS before the ECO: [llength $near_limit]"

# Return the first of some pins whose slew grew, or an empty string
proc slew_grew {pins slews} {
  foreach pin $pins slew $slews {
    if {[dmu_pin_slew $pin $::slow_scene] > $slew} {
      return $pin
    }
  }
  return ""
}

# Return a cell's place, orientation and box
proc place_of {inst} {
  set box [$inst getBBox]
  return [list [$inst getLocation] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Record every cell's place
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [place_of $inst]
}

# Swap by slack, re-timing after each swap. A swap is undone if the cell's
# own setup slack falls under the margin, if hold anywhere through the cell
# or its drivers gets worse than zero or than before, if a slew on its output
# nets passes the bound, or if a pin already over the bound gets worse.
set swapped {}
set count {}
set gained 0.0
set tried 0
note "Swapping at [minutes] min"
foreach move $moves {
  lassign $move gain inst from to
  set inst_name [get_full_name $inst]
  incr tried
  if {$tried % 1000 == 0} {
    puts [format "  %6d of %d tried, %d swapped, %.2f uW estimated, at %s min" $tried [llength $moves] \
      [dict size $swapped] [expr {$gained * 1e-6}] [minutes]]
  }
  if {[dict exists $swapped $inst_name]} continue
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set before [worst_slack $outputs slack_max]
  if {$before < $setup_margin} {
    dict incr count "setup slack under the margin before the swap"
    continue
  }
  set drivers {}
  foreach pin $inputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers $driver
    }
  }
  set loads {}
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads $load
    }
  }
  set watched [concat $outputs $drivers]
  set hold_before [worst_slack $watched slack_min]
  set driver_setup_before [worst_slack $drivers slack_max]
  set slew_before [worst_slew [concat $outputs $loads]]

  if {![replace_cell $inst $to]} {
    dict incr count "ports not equivalent"
    continue
  }
  set reason ""
  if {[worst_slack $outputs slack_max] < $setup_margin} {
    set reason "setup under the margin after the swap"
  } elseif {[worst_slack $drivers slack_max] < min($driver_setup_before, $setup_margin)} {
    set reason "setup at a driver under the margin after the swap"
  } elseif {[worst_slack $watched slack_min] < min($hold_before, 0.0)} {
    set reason "hold worse after the swap"
  } elseif {[worst_slew [concat $outputs $loads]] > max($slew_before, $slew_bound)} {
    set reason "slew over the bound after the swap"
  } elseif {[slew_grew $near_limit $near_limit_before] ne ""} {
    set reason "slew grew at a pin over the bound"
  }
  if {$reason ne ""} {
    replace_cell $inst $from
    dict incr count $reason
    continue
  }
  dict set swapped $inst_name [list $inst $from $to $gain]
  dict incr count "swapped $from to $to"
  set gained [expr {$gained + $gain}]
}

# Return the names of the failing endpoints of one state that are new or
# worse than in another
proc worse_endpoints {before after} {
  set names {}
  dict for {key state} $after {
    set old [lindex [dict get $before $key] 3]
    dict for {name slack} [lindex $state 3] {
      if {![dict exists $old $name] || $slack < [dict get $old $name] - 0.001} {
        dict set names $name 1
      }
    }
  }
  return [dict keys $names]
}

# Recheck the whole design on a full timing update, since a swap can reach
# an endpoint that no per-swap check looks at. Undo every swap that can move
# an endpoint that newly fails or got worse, or a pin whose slew,
# capacitance or fanout newly violates or whose slew over the bound grew,
# and repeat until none is left.
note "Rechecking at [minutes] min"
set round 0
while {1} {
  sta::delays_invalid
  set timing_now {}
  foreach corner {slow typical fast} {
    foreach side {max min} {
      dict set timing_now $corner,$side [timing_state $corner $side]
    }
  }
  set pins {}
  foreach name [worse_endpoints $timing_before $timing_now] {
    lappend pins [dict get $endpoint_pins $name]
  }
  set report $::env(REPORTS_DIR)/vt_eco_electrical_recheck.rpt
  electrical_report $report
  dict for {name number} [electrical_pins $report] {
    if {![dict exists $electrical_pins_before $name] || $number > [dict get $electrical_pins_before $name]} {
      set pin [sta::find_pin $name]
      lappend pins [expr {$pin eq "NULL" ? [sta::get_port_pin [get_ports $name]] : $pin}]
    }
  }
  foreach pin $near_limit slew $near_limit_before {
    if {[dmu_pin_slew $pin $slow_scene] > $slew} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    note "Recheck round [expr {$round + 1}]: nothing worse than on the final database"
    break
  }
  incr round
  foreach pin [lrange $pins 0 9] {
    note "  worse at [get_full_name $pin]"
  }
  set undone 0
  foreach pin $pins {
    foreach name [timing_neighbours $pin] {
      if {![dict exists $swapped $name]} continue
      lassign [dict get $swapped $name] inst from to gain
      replace_cell $inst $from
      dict unset swapped $name
      dict incr count "swapped $from to $to" -1
      dict incr count "undone by the recheck"
      set gained [expr {$gained - $gain}]
      incr undone
    }
  }
  note "Recheck round $round: [llength $pins] endpoints or pins worse, $undone swaps undone"
  if {!$undone} break
}

# Write the kept swaps
set swaps_file [open $build/vt_eco_swaps.txt w]
dict for {name swap} $swapped {
  lassign $swap inst from to gain
  puts $swaps_file "$name $from $to [format %.1f $gain]"
}
close $swaps_file

# Write the database and the netlist
log_cmd write_db $build/vt_eco.odb
log_cmd write_verilog -remove_cells [find_physical_only_masters] $build/vt_eco.v

# Tally the outcome by flavor pair
set pairs {}
foreach {outcome number} $count {
  if {[regexp {^swapped \S+_ASAP7_75t_(L|SL) to \S+_ASAP7_75t_(L|R)$} $outcome -> from to]} {
    dict incr pairs "$from to $to" $number
  } else {
    note [format "Not swapped: %6d %s" $number $outcome]
  }
}
foreach pair [lsort [dict keys $pairs]] {
  note [format "Swapped: %6d %s" [dict get $pairs $pair] [string map {SL SLVT L LVT R RVT} $pair]]
}
note [format "Swapped %d cells after %d tries, %.2f uW of TT leakage by the Liberty means, at %s min" \
  [dict size $swapped] $tried [expr {$gained * 1e-6}] [minutes]]

# Check that no cell moved
set moved 0
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [place_of $inst]} {
    incr moved
  }
}
note "Cells moved or resized: $moved"

# Report the ECO result on the same parasitics
note "After the ECO, on the same extracted parasitics"
dmu_cell_summary $summary
dmu_spare_summary $summary
set timing_after [timing_report]
set electrical_after [electrical_report $::env(REPORTS_DIR)/vt_eco_electrical_after.rpt]
note "Slew, capacitance and fanout violators: $electrical_after (before: $electrical_before)"

# Compare failing endpoints with the final database: a new one, or one
# more than 0.01 ps worse, counts against the ECO
set regressions 0
foreach corner {slow typical fast} {
  foreach side {max min} check {setup hold} {
    set old [lindex [dict get $timing_before $corner,$side] 3]
    set new [lindex [dict get $timing_after $corner,$side] 3]
    set added 0
    set worse 0
    dict for {name slack} $new {
      if {![dict exists $old $name]} {
        incr added
        note [format "  new %s %s miss at %s: %.2f ps" $corner $check $name $slack]
      } elseif {$slack < [dict get $old $name] - 0.01} {
        incr worse
        note [format "  worse %s %s miss at %s: %.2f ps, was %.2f ps" $corner $check $name $slack \
          [dict get $old $name]]
      }
    }
    note [format "%-7s %-5s %d new failing endpoints, %d worse, of %d failing before" $corner $check $added \
      $worse [dict size $old]]
    incr regressions [expr {$added + $worse}]
  }
}
if {$electrical_after > $electrical_before} {
  incr regressions
}
set grown [slew_grew $near_limit $near_limit_before]
if {$grown ne ""} {
  note "  slew grew at [get_full_name $grown]"
  incr regressions
}
note "Regressions against the final database: $regressions"
foreach corner {slow fast} side {max min} {
  report_checks -scenes $corner -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/vt_eco_worst_$side.rpt
}
note "Vt ECO finished after [minutes] min"
close $summary

# Write the DEF for the GDS as the final stage does, without routing
# obstructions
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
log_cmd write_def $::env(DMU_VT_ECO_DEF)

if {$regressions} {
  error "the Vt ECO made $regressions timing or electrical checks worse"
}
