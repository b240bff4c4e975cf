# Vt mix and outline check

source $::env(DMU_FLOW_DIR)/spare_names.tcl

set failures 0

# Print one check's outcome and count a miss
proc report {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# Run a check body; an error in it counts as a miss
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report 0 $name "could not check: $message"
  }
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set recovery [expr {[info exists ::env(CHECK_VT_RECOVERY)] ? $::env(CHECK_VT_RECOVERY) : 0}]
if {$recovery ni {0 1}} {
  error "CHECK_VT_RECOVERY is $recovery, not 0 or 1"
}
puts "Checking $database"
if {[catch {read_db $database} message]} {
  report 0 database "could not read $database: $message"
  puts "Layout check: $failures failed"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set micron2 [expr {double($dbu) * $dbu}]

# Sort instances into logic cells by flavor, physical-only cells and macros.
# Taps, fillers and decaps are left out of the Vt mix, because they carry
# no logic and the filler step adds them in every flavor. Tie cells count.
set flavors {L LVT R RVT SL SLVT SRAM SRAM}
set count {}
set area {}
set spare_count {}
set spare_area 0.0
set physical {}
set physical_area 0.0
set macros {}
set macro_area 0.0
set unknown {}
puts "Counting cells by master"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set size [expr {[$master getWidth] * double([$master getHeight]) / $micron2}]
  if {[$master isBlock]} {
    dict incr macros $name
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    dict incr physical [regsub {x?[0-9p]*_ASAP7_75t_\w+$} $name ""]
    set physical_area [expr {$physical_area + $size}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> suffix]} {
    dict incr unknown $name
    continue
  }
  set flavor [dict get $flavors $suffix]
  if {[dmu_is_spare [$inst getName]]} {
    dict incr spare_count $flavor
    set spare_area [expr {$spare_area + $size}]
  }
  dict incr count $flavor
  dict set area $flavor [expr {([dict exists $area $flavor] ? [dict get $area $flavor] : 0.0) + $size}]
}
set cells 0
set cell_area 0.0
dict for {flavor number} $count {
  incr cells $number
  set cell_area [expr {$cell_area + [dict get $area $flavor]}]
}

set spares 0
dict for {flavor number} $spare_count {
  incr spares $number
}

# Return a flavor's share of the counted cells in percent, without the
# spares or with them
proc share {flavor {with_spares 0}} {
  global count cells spare_count spares
  set number [expr {[dict exists $count $flavor] ? [dict get $count $flavor] : 0}]
  set total $cells
  if {!$with_spares} {
    if {[dict exists $spare_count $flavor]} {
      set number [expr {$number - [dict get $spare_count $flavor]}]
    }
    set total [expr {$cells - $spares}]
  }
  return [expr {100.0 * $number / $total}]
}

# Vt mix: SLVT capped throughout, RVT floor after the Vt-recovery ECO
check "vt mix" {
  if {[dict size $unknown]} {
    error "no Vt flavor in the name of [join [lrange [dict keys $unknown] 0 4] {, }]"
  }
  if {!$cells} {
    error "no standard cells in the database"
  }
  puts "      counted: every standard cell except tap, filler and decap cells, tie cells included, SRAM macros excluded"
  puts "      judged without the spare cells, all RVT, which would lower the SLVT share and raise the RVT share"
  foreach flavor {LVT RVT SLVT SRAM} {
    if {![dict exists $count $flavor]} continue
    puts [format "      %-5s %7d cells %6.2f%%  %9.1f um2 %6.2f%% of cell area" $flavor [dict get $count $flavor] \
      [share $flavor 1] [dict get $area $flavor] [expr {100.0 * [dict get $area $flavor] / $cell_area}]]
  }
  puts [format "      total %7d cells with spares, %d spare cells, %d without spares" $cells $spares \
    [expr {$cells - $spares}]]
  foreach flavor {LVT RVT SLVT} {
    puts [format "      %-5s %6.2f%% with spares, %6.2f%% without spares" $flavor [share $flavor 1] [share $flavor]]
  }
  set skipped {}
  dict for {kind number} $physical {
    lappend skipped "$number $kind"
  }
  if {[llength $skipped]} {
    puts "      not counted: [join $skipped {, }]"
  }
  set logic [expr {$cells - $spares}]
  report [expr {[share SLVT] <= 25.0}] "slvt share" \
    [format "SLVT %.2f%% of %d cells without spares (at most 25%%)" [share SLVT] $logic]
  set rvt [format "RVT %.2f%% of %d cells without spares" [share RVT] $logic]
  if {$recovery} {
    report [expr {[share RVT] >= 30.0}] "rvt share" "$rvt (at least 30% after the Vt-recovery ECO)"
  } else {
    puts [format "INFO  %-22s %s" "rvt share" "$rvt, judged only after the Vt-recovery ECO (CHECK_VT_RECOVERY=1)"]
  }
}

# Outline: die and core size, die aspect and utilization
check outline {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]
  if {$die_height <= 0 || $core_height <= 0} {
    error "empty die or core area"
  }
  set aspect [expr {$die_width / $die_height}]
  set deviation [expr {100.0 * ($aspect / 1.4 - 1.0)}]
  puts [format "      die  %.3f x %.3f um" $die_width $die_height]
  puts [format "      core %.3f x %.3f um, width/height %.4f" $core_width $core_height [expr {$core_width / $core_height}]]
  report [expr {abs($deviation) <= 1.0}] "die aspect" \
    [format "width/height %.4f, %+.2f%% from 1.4 (within 1%%)" $aspect $deviation]

  # Utilization is printed only, because the floorplan check judges the starting figure
  set core_area [expr {$core_width * $core_height}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set with_physical [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]
  set macro_list {}
  dict for {name number} $macros {
    lappend macro_list "$number $name"
  }
  puts [format "INFO  %-22s %.2f%% with spares, cells %.1f um2 and SRAM %.1f um2 (%s) over core %.1f um2" utilization \
    $utilization $cell_area $macro_area [join $macro_list ", "] $core_area]
  puts [format "      %.2f%% without the %.1f um2 of spare cells" \
    [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}] $spare_area]
  puts [format "      %.2f%% with the %.1f um2 of tap, filler and decap cells" $with_physical $physical_area]
}

if {$failures} {
  puts "Layout check: $failures failed"
  exit 1
}
puts "Layout check: all passed"
