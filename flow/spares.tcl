# Spare cell groups

source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] spare_names.tcl]

# Create one group around a point, its members in two abutting rows with a
# site between cells, and return its cell count. Every input is tied low,
# the flops' clock pins too, so that the flops stay off the clock trees and
# the tree builder never sees them. Every member and the low net are
# dont_touch. The supply pins are joined here, because global_connect
# passes over dont_touch cells.
proc dmu_spare_group {block name x y} {
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Split the members into a lower and an upper row of about equal width
  set total 0
  foreach {role master_name} $::dmu_spare_members {
    incr total [expr {[[$db findMaster $master_name] getWidth] + $site_width}]
  }
  set rows {{} {}}
  set width {0 0}
  foreach {role master_name} $::dmu_spare_members {
    set row [expr {[lindex $width 0] < $total / 2 ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $role $master_name]]
    lset width $row [expr {[lindex $width $row] + [[$db findMaster $master_name] getWidth] + $site_width}]
  }

  set low [odb::dbNet_create $block ${name}_low]
  set count 0
  foreach row {0 1} {
    set row_y [expr {$y + $row * $row_height}]
    set orient [dict get $::dmu_row_orient $row_y]
    set cell_x [expr {$x - ([lindex $width $row] / 2 / $site_width) * $site_width}]
    foreach {role master_name} [lindex $rows $row] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
          set iterm [$inst findITerm [$mterm getName]]
          $iterm connect [dict get $::dmu_supply_nets $type]
          $iterm setSpecial
          continue
        }
        if {[$mterm getIoType] ne "INPUT"} continue
        [$inst findITerm [$mterm getName]] connect $low
      }
      if {$role eq "tie_low"} {
        [$inst findITerm L] connect $low
      }
      $inst setDoNotTouch 1
      set cell_x [expr {$cell_x + [$master getWidth] + $site_width}]
      incr count
    }
  }
  $low setDoNotTouch 1
  return $count
}

set block [ord::get_db_block]
set layout [dmu_layout $block]
set dbu [dict get $layout dbu]
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Take each row's orientation, since the cells are placed before legalization
set ::dmu_row_orient {}
foreach row [$block getRows] {
  dict set ::dmu_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Find the supply nets
set ::dmu_supply_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    dict set ::dmu_supply_nets [$net getSigType] $net
  }
}
if {[dict size $::dmu_supply_nets] != 2} {
  error "no single power and ground net: [dict keys $::dmu_supply_nets]"
}

# Find each table strip from its registers as placed, the middle 98%
set strips {}
foreach inst [$block getInsts] {
  if {![dmu_is_sequential $inst]} continue
  set color [dmu_table_color [$inst getName]]
  if {$color ne "other"} {
    dict lappend strips $color [lindex [$inst getLocation] 0]
  }
}

# Lay out the regions from west to east as {name x0 x1 columns}: the
# control strip, each lane's logic with two columns and its table strip
# with one, then the sense corridor's two sides
set regions [list [list control {*}[dict get $layout control] 1]]
foreach color $::dmu_colors {
  if {![dict exists $strips $color]} {
    error "no placed table registers for $color"
  }
  set xs [lsort -integer [dict get $strips $color]]
  set trim [expr {[llength $xs] / 100}]
  set table_x0 [lindex $xs $trim]
  set table_x1 [lindex $xs end-$trim]
  lassign [dict get $layout lane $color] lane_x0 lane_x1
  lappend regions [list $color $lane_x0 $table_x0 2]
  lappend regions [list ${color}_tables $table_x0 $lane_x1 1]
}
lassign [dict get $layout corridor] corridor_x0 corridor_x1
set corridor_middle [expr {($corridor_x0 + $corridor_x1) / 2}]
lappend regions [list corridor_west $corridor_x0 $corridor_middle 1]
lappend regions [list corridor_east $corridor_middle $corridor_x1 1]

# Count the logic cells before the spares go in
lassign [dmu_spare_counts $block] spares logic
if {$spares} {
  error "the block already holds $spares spare cells"
}

# Place four groups a column at an even pitch over the core height. An odd
# count would put a group at mid-height, where the clock tree stage places
# the clk trunk buffers.
set rows_per_column 4
set groups 0
set cells 0
foreach region $regions {
  lassign $region region_name x0 x1 columns
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    for {set row 0} {$row < $rows_per_column} {incr row} {
      set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows_per_column}]
      set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
      incr index
      set name spare_${region_name}_$index
      incr cells [dmu_spare_group $block $name $x $y]
      incr groups
      puts [format "Spare group %-24s at (%.2f, %.2f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
puts [format "Spare cells: %d in %d groups, %.2f%% of %d logic cells" $cells $groups \
  [expr {100.0 * $cells / $logic}] $logic]
