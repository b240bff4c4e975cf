# DMU pins

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set layout [dmu_layout $block]

# Find the ports whose names match one of the patterns, bits in order
proc ports {block args} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $args"
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly from one position to another along an edge (database
# units), on the tracks of the given layers taken in turn
proc place_row {names edge layers from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {double($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$i % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set along [expr {$from + ($i + 0.5) * $step}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set along [expr {$first + round(($along - $first) / double($pitch)) * $pitch}]
    switch $edge {
      west  { set location [list [$die xMin] $along] }
      east  { set location [list [$die xMax] $along] }
      south { set location [list $along [$die yMin]] }
      north { set location [list $along [$die yMax]] }
    }
    set width [expr {[$layer getWidth] / double($dbu)}]
    set size [expr {$edge in {west east} ? [list 0.2 $width] : [list $width 0.2]}]
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -pin_size $size -force_to_die_boundary
    incr i
  }
  puts [format "%-5s %3d pins on %-5s from %.2f to %.2f um" $edge [llength $names] [join $layers /] \
    [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
}

# Return the span between two fractions of the core's height
proc edge_span {low high} {
  set core [[ord::get_db_block] getCoreArea]
  set height [expr {[$core yMax] - [$core yMin]}]
  return [list [expr {round([$core yMin] + $low * $height)}] [expr {round([$core yMin] + $high * $height)}]]
}

# West edge: AXI at the south, clocks and resets at mid-height, pixel input
# and scan above
place_row [ports $block s_axi_*] west M4 {*}[edge_span 0.04 0.44]
place_row {clk axi_clk rst_n axi_rst_n scan_en} west M4 {*}[edge_span 0.47 0.53]
place_row [ports $block pix_in_*] west M4 {*}[edge_span 0.56 0.76]
place_row [ports $block scan_in* scan_out*] west M4 {*}[edge_span 0.79 0.96]

# East edge: pixel output at mid-height
place_row [ports $block pix_out_*] east M4 {*}[edge_span 0.30 0.70]

# North edge: compensation write above the red and green columns
set red_x [dict get $layout column red]
set green_x [dict get $layout column green]
place_row [ports $block comp_wr_*] north M5 $red_x [expr {$green_x + [dict get $layout column_width]}]

# Sense bus straight across the corridor, M5 and M7 in turn
lassign [dict get $layout corridor] corridor_x0 corridor_x1
place_row [ports $block sense_in_*] south {M5 M7} $corridor_x0 $corridor_x1
place_row [ports $block sense_out_*] north {M5 M7} $corridor_x0 $corridor_x1

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
