# North and south pin order

set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_DIR)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the pins on each edge with their centers
set pins {north {} south {}}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        continue
      }
      dict lappend pins $edge [list $x [$bterm getName] [[$box getTechLayer] getName]]
    }
  }
}

# Split a port name into its bus and bit, -1 for a single port
proc bus_bit {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name -1]
}

# Write every pin, west to east
set table [open [file join $folder dmu_pin_order.csv] w]
puts $table "edge,order,port,layer,x_um"
foreach edge {north south} {
  set order 0
  foreach pin [lsort -integer -index 0 [dict get $pins $edge]] {
    lassign $pin x name layer
    puts $table [format "%s,%d,%s,%s,%.3f" $edge [incr order] $name $layer [expr {$x / double($dbu)}]]
  }
}
close $table

# Join pins into runs of one bus with rising or falling bits in a row, and
# write the runs as a table for the integration notes
set rows {}
foreach edge {north south} {
  set run {}
  foreach pin [concat [lsort -integer -index 0 [dict get $pins $edge]] {{{} {} {}}}] {
    lassign $pin x name layer
    lassign [bus_bit $name] bus bit
    if {[llength $run]} {
      lassign [lindex $run end] last_x last_bus last_bit
      set step [expr {[llength $run] > 1 ? [lindex $run 1 2] - [lindex $run 0 2] : $bit - $last_bit}]
      if {$bus eq $last_bus && $last_bit >= 0 && $bit - $last_bit == $step && abs($step) == 1} {
        lappend run [list $x $bus $bit $layer $name]
        continue
      }
      set first [lindex $run 0]
      set final [lindex $run end]
      set layers [lsort -unique [lmap item $run {lindex $item 3}]]
      set ports [expr {[llength $run] > 1 ? "``[lindex $first 4]`` to ``[lindex $final 4]``" : "``[lindex $first 4]``"}]
      lappend rows [list $edge $ports [join $layers " and "] [llength $run] \
        [format %.3f [expr {[lindex $first 0] / double($dbu)}]] [format %.3f [expr {[lindex $final 0] / double($dbu)}]]]
    }
    set run [list [list $x $bus $bit $layer $name]]
  }
}
set text [open [file join $folder dmu_pin_order.rst] w]
puts $text ".. list-table::"
puts $text "   :header-rows: 1"
puts $text ""
foreach heading {Edge Ports Layers Pins "First x (um)" "Last x (um)"} {
  puts $text [format "   %s %s" [expr {$heading eq "Edge" ? "* -" : "  -"}] $heading]
}
foreach row $rows {
  set mark "* -"
  foreach cell $row {
    puts $text "   $mark $cell"
    set mark "  -"
  }
}
close $text
foreach edge {north south} {
  puts "$edge: [llength [dict get $pins $edge]] pins"
}
puts "Pin order of $database written to [file join $folder dmu_pin_order.csv] and dmu_pin_order.rst"
