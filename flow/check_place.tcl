# Placement, macro and supply check

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures 0

# Print one check's outcome and count a miss
proc report {ok name detail} {
  global failures
  puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Legal standard cell placement; check_placement stops with an error on any
# violation
set illegal [catch {check_placement -verbose} message]
report [expr {!$illegal}] placement [expr {$illegal ? $message : "every cell legal"}]

# Macros: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
report [expr {![llength $problems]}] macros [expr {[llength $problems] ? [join $problems ", "] : "[llength $macros] fixed, legal and apart"}]

# Supply: every cell's supply pins on the net of their kind, each net whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
report [expr {$unconnected == 0}] "supply pins" "$unconnected supply pins off their net"
foreach net {VDD VSS} {
  set whole [expr {![catch {check_power_grid -net $net} message] && $message == 1}]
  report $whole "$net grid" [expr {$whole ? "every shape and pin connected" : "check_power_grid: $message"}]
}

if {$failures} {
  exit 1
}
