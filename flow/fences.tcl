# Table fences for global placement
#
# Flat synthesis keeps the names of registers but not of gates, and the
# placer scattered each color's table registers far from their lane. Each
# color's table registers, with the gates whose fan-out ends only at them
# (their write logic), are fenced into a strip at the east side of the
# color's lane for global placement. The fences are removed before repair
# and detailed placement, so that buffers added later are free.

source [file join [file dirname [info script]] layout.tcl]

# Utilization of the cells in a table fence. At 0.45 the strips were 5.7 um
# wide, and 1,363 of run 4's 2,824 detailed-route markers lay in them.
# Fencing whole lanes instead made the global placer diverge (GPL-0305) on
# the cells outside the fences.
set ::dmu_fence_utilization 0.25

# Table of a register from its name, or "other"
proc dmu_table_color {name} {
  foreach color $::dmu_colors {
    if {[string match "u_config.u_tables_${color}.*" $name]} {
      return $color
    }
  }
  return other
}

proc dmu_is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach pattern {*DFF* SDF* ICG* DHL* DLL*} {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

# Bit of each color in a fan-out mask
proc dmu_color_bit {color} {
  set bit 1
  foreach c [concat $::dmu_colors other] {
    if {$c eq $color} { return $bit }
    set bit [expr {$bit << 1}]
  }
  error "unknown color $color"
}

# Fan-out mask of a gate: the tables of the registers that its outputs
# reach through other gates, with "other" for every other register, SRAM
# or port
proc dmu_fanout_mask {inst} {
  set name [$inst getName]
  if {[info exists ::dmu_mask($name)]} { return $::dmu_mask($name) }
  set ::dmu_mask($name) 0
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getBTerms]]} {
      set mask [expr {$mask | [dmu_color_bit other]}]
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set load [$sink getInst]
      if {[dmu_is_sequential $load]} {
        set mask [expr {$mask | [dmu_color_bit [dmu_table_color [$load getName]]]}]
      } else {
        set mask [expr {$mask | [dmu_fanout_mask $load]}]
      }
    }
  }
  set ::dmu_mask($name) $mask
  return $mask
}

# Return a dict from color to the instances of its table group
proc dmu_table_members {block} {
  array unset ::dmu_mask
  set members [dict create]
  foreach color $::dmu_colors { dict set members $color {} }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[$master getType] ne "CORE"} continue
    if {[dmu_is_sequential $inst]} {
      set color [dmu_table_color [$inst getName]]
    } else {
      set mask [dmu_fanout_mask $inst]
      set color other
      foreach c $::dmu_colors {
        if {$mask == [dmu_color_bit $c]} { set color $c }
      }
    }
    if {$color ne "other"} {
      dict lappend members $color $inst
    }
  }
  return $members
}

# Fence each color's table group into a full-height strip at the east side
# of its lane, as wide as the group's area needs
proc dmu_create_fences {block} {
  set layout [dmu_layout $block]
  set dbu [dict get $layout dbu]
  lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1
  set height [expr {$core_y1 - $core_y0}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set members [dmu_table_members $block]
  foreach color $::dmu_colors {
    set area 0.0
    foreach inst [dict get $members $color] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set width [expr {int(ceil($area / $::dmu_fence_utilization / $height / $site_width)) * $site_width}]
    set x1 [lindex [dict get $layout lane $color] 1]
    set x0 [expr {$x1 - $width}]
    set region [odb::dbRegion_create $block dmu_fence_$color]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $core_y0 $x1 $core_y1
    set group [odb::dbGroup_create $region dmu_group_$color]
    foreach inst [dict get $members $color] {
      $group addInst $inst
    }
    puts [format "Fence %-5s x %.2f to %.2f um: %d cells, %.0f um2" $color \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [llength [dict get $members $color]] \
      [expr {$area / $dbu / $dbu}]]
  }
}

# Remove the fences and groups again
proc dmu_remove_fences {block} {
  foreach color $::dmu_colors {
    set group [$block findGroup dmu_group_$color]
    if {$group ne "NULL"} {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    set region [$block findRegion dmu_fence_$color]
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
  puts "Fences removed"
}

# Spread each table group over its strip's full height. Global placement
# packs the group to the target density whatever the fence's size, and in
# run 5 it took the middle two thirds of each strip at about 0.42. After
# repair and the trees those rows held 60 to 90% of cells, and 1,412 of the
# 2,300 detailed-route markers lay there, against 40 to 55% in the lanes.
# Scaling the rows keeps the placer's order and lowers the group's density
# to the fence's own.
proc dmu_spread_tables {block} {
  set layout [dmu_layout $block]
  set dbu [dict get $layout dbu]
  lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [expr {2 * $row_height}]
  foreach color $::dmu_colors {
    set group [$block findGroup dmu_group_$color]
    if {$group eq "NULL"} {
      error "no table group for $color"
    }
    set insts [$group getInsts]
    set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
    set count [llength $ys]
    set low [lindex $ys [expr {$count / 100}]]
    set high [lindex $ys [expr {$count - 1 - $count / 100}]]
    if {$high <= $low} {
      error "table group $color has no height to spread"
    }
    set target_low [expr {$core_y0 + $margin}]
    set target_high [expr {$core_y1 - $margin - $row_height}]
    set scale [expr {double($target_high - $target_low) / ($high - $low)}]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set y [expr {$target_low + round(($y - $low) * $scale)}]
      set y [expr {max($target_low, min($target_high, $y))}]
      $inst setLocation $x $y
    }
    puts [format "Spread %-5s table group: %d cells from y %.1f to %.1f um onto %.1f to %.1f um" $color \
      $count [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
      [expr {$target_low / double($dbu)}] [expr {$target_high / double($dbu)}]]
  }
}
