# DMU floorplan geometry

source [file join [file dirname [info script]] names.tcl]

# Return the strips of the core from west to east, in database units.
# The control strip is 0.45 of a lane region wide and the output strip 0.15
# of one. Each color's lane and tables take about 2,180 um2 of cells at
# global placement, and all the rest about 1,000 um2. Column edges snap to 0.432 um, the common multiple of the site
# width and the M5 pitch, counted from the core's west edge.
proc dmu_layout {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set master [[ord::get_db] findMaster $::dmu_sram_master]
  set column_width [$master getWidth]
  set bank_height [$master getHeight]
  set corridor [expr {round(30.0 * $dbu)}]
  set grid [expr {round(0.432 * $dbu)}]

  # The gap keeps both banks on the row grid and their M4 pins on M4 tracks
  set gap [expr {round(1.32 * $dbu)}]

  set free [expr {$core_x1 - $core_x0 - 3 * $column_width - $corridor}]
  set lane [expr {$free / 3.6}]
  set layout [dict create dbu $dbu core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    column_width $column_width bank_height $bank_height gap $gap \
    bank0_y $core_y0 bank1_y [expr {$core_y0 + $bank_height + $gap}] \
    column_top [expr {$core_y0 + 2 * $bank_height + $gap}]]

  set x [expr {$core_x0 + 0.45 * $lane}]
  dict set layout control [list $core_x0 [expr {round($x)}]]
  foreach color $::dmu_colors {
    if {$color eq "blue"} {
      dict set layout corridor [list [expr {round($x)}] [expr {round($x + $corridor)}]]
      set x [expr {$x + $corridor}]
    }
    set column_x [expr {$core_x0 + round(($x - $core_x0) / $grid) * $grid}]
    dict set layout column $color $column_x
    set x [expr {$column_x + $column_width}]
    dict set layout lane $color [list $x [expr {round($x + $lane)}]]
    set x [expr {$x + $lane}]
  }
  dict set layout output [list [expr {round($x)}] $core_x1]
  return $layout
}

# Find the macro instance of one bank, by its name pattern and master.
proc dmu_bank {block color bank} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::dmu_sram_master} continue
    if {[string match $::dmu_bank_pattern($color,$bank) [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "bank $color $bank: [llength $found] instances of $::dmu_sram_master match $::dmu_bank_pattern($color,$bank)"
  }
  return [lindex $found 0]
}
