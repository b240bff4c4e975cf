# Clock tree placement and slew repair

# Return the clock nets below some port nets, top down, as a list of
# {net driver_iterm}. The walk passes buffers, inverters and clock gates.
proc dmu_clock_nets {port_nets} {
  set pending [lmap net $port_nets {list $net NULL}]
  set found {}
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net driver
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend found [list $net $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set output NULL
      if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $output]
      }
    }
  }
  return $found
}

# Return the input pins that a net drives
proc dmu_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Move each tree buffer more than a distance from the centroid of its loads
# to that centroid, deepest first, so that every level is placed at its
# children's final places. The tree builder places a buffer at the center
# of its branch, and the legaliser moved those that fell on an SRAM column
# to the column's edge: in release 1.0 a level-5 buffer at (80.1, 6.5) um
# drove leaf buffers up to 149 um away, whose inputs slewed 221 ps at SS.
# Buffers near their centroid stay, to keep the builder's balance, and so do
# the roots of the gated trees, which a clock gate drives from its own place.
proc dmu_place_tree_at_centroids {port_nets keep limit} {
  set block [ord::get_db_block]
  set moved 0
  set distance 0.0
  foreach entry [lreverse [dmu_clock_nets $port_nets]] {
    lassign $entry net driver
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $keep} continue
    set above [[[$inst findITerm A] getNet] getFirstOutput]
    if {$above ne "NULL" && [string match ICG* [[[$above getInst] getMaster] getName]]} continue
    set loads [dmu_net_loads $net]
    if {![llength $loads]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set box [$inst getBBox]
    set x [expr {round($sum_x / [llength $loads] - [$box getDX] / 2.0)}]
    set y [expr {round($sum_y / [llength $loads] - [$box getDY] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    set step [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$step <= $limit * [[ord::get_db_block] getDbUnitsPerMicron]} continue
    set distance [expr {$distance + $step}]
    $inst setLocation $x $y
    incr moved
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Moved %d tree buffers to their loads' centroids, %.1f um each on average" $moved \
    [expr {$moved ? $distance / $moved / $dbu : 0.0}]]
  return $moved
}

# Return the worst slew at SS at a net's load pins, and that pin
proc dmu_net_slew {net scenes} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [dmu_net_loads $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [dmu_pin_slew $pin $scenes]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Buffer drive strengths, weakest first, in the tree's threshold voltage
set ::dmu_tree_sizes {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::dmu_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# Return the next larger cell of a tree buffer or clock gate, or ""
proc dmu_next_size {master} {
  set index [lsearch -exact $::dmu_tree_sizes $master]
  if {$index >= 0} {
    return [lindex $::dmu_tree_sizes [expr {$index + 1}]]
  }
  if {[regexp {^(ICGx\d+)(_ASAP7_75t_\w+)$} $master all size flavor]} {
    set index [lsearch -exact $::dmu_gate_sizes $size]
    if {$index >= 0 && $index < [llength $::dmu_gate_sizes] - 1} {
      return [lindex $::dmu_gate_sizes [expr {$index + 1}]]$flavor
    }
  }
  return ""
}

# Return 1 if a clock net drives no clock gate, and no buffer but those
# that drive registers only. The tree builder's dummy loads, whose outputs
# are open, are passed over.
proc dmu_is_low_clock_net {net} {
  foreach iterm [dmu_net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && ([$output getNet] eq "NULL" || ![llength [dmu_net_loads [$output getNet]]])} {
      continue
    }
    if {[string match ICG* $master] || [regexp {^(HB|INV)} $master]} {
      return 0
    }
    if {[string match BUF* $master]} {
      foreach load [dmu_net_loads [$output getNet]] {
        if {[regexp {^(BUF|HB|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Split a net's loads in two along its longer side and drive the far half
# from a copy of its buffer, fed from the same net as the buffer
proc dmu_split_clock_net {net driver} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set loads [dmu_net_loads $net]
  if {[llength $loads] < 2} {
    return 0
  }
  set points [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $loads point $points {list $iterm [lindex $point $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set far [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  set near [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set dbu [$block getDbUnitsPerMicron]
  foreach group [list $near $far] name {near far} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center($name) [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
  }
  incr ::dmu_balance_count
  dmu_add_buffer split_$::dmu_balance_count [[$inst getMaster] getName] [[$inst findITerm A] getNet] \
    $center(far) $far
  lassign $center(near) x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  return 1
}

# Put a repeater halfway along each branch of a net, so that every load
# below it is delayed alike and the subtree keeps its balance. Each repeater
# drives one pin, so a BUFx4f serves, and the next round upsizes one that is
# slow. BUFx12f repeaters loaded a gated root net with 15 of them by 27 to
# 35 fF of pins, which slewed 90 ps at SS. The repeater is added in the
# database, as lifts and splits are: after balancing, insert_buffer
# -load_pins stopped here with EST-0104 (inconsistent parasitics state)
# while edits in the database went through.
proc dmu_repeat_branches {net driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getAvgXY] ok driver_x driver_y
  set added 0
  foreach iterm [dmu_net_loads $net] {
    lassign [$iterm getAvgXY] ok x y
    set location [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]]
    incr ::dmu_balance_count
    dmu_add_buffer repeat_$::dmu_balance_count BUFx4f_ASAP7_75t_SL $net $location [list $iterm]
    incr added
  }
  return $added
}

# Repair clock nets whose load pins slew over a target at SS: upsize the
# driving buffer or clock gate, and split a net of the two lowest levels
# once its buffer is the largest. An upper net is never split: in a trial
# on release 1.0's placement, a copy of a level-1 buffer hung 116.8 ps of
# slew on the root's net. Its branches get repeaters instead. After
# balancing this still serves: clock gates moved one buffer up hang on
# nets up to 60 um away, and in a trial one such net slewed 91.8 ps at SS. BUFx24 is left out, because its input load raised
# the slew of the net above and the wire, not the drive, limits the slew of
# the long nets that remain. Nets are taken top down, and a net below one repaired in the same
# round waits for the next round, since its input edge changes.
proc dmu_repair_clock_slew {port_nets target keep {rounds 8}} {
  set keys(-scenes) slow
  set scenes [sta::parse_scenes_or_all keys]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set changed {}
    set resized 0
    set split 0
    set repeated 0
    set over 0
    set left 0
    foreach entry [dmu_clock_nets $port_nets] {
      lassign $entry net driver
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      lassign [dmu_net_slew $net $scenes] slew pin
      if {$slew <= $target} continue
      incr over
      set above [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
      if {[dict exists $changed [$above getName]]} continue
      set master [[$inst getMaster] getName]
      set larger [dmu_next_size $master]
      if {$larger ne "" && [$inst getName] ni $keep} {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr resized
      } elseif {[string match BUF* $master] && [$inst getName] ni $keep && [dmu_is_low_clock_net $net]} {
        incr split [dmu_split_clock_net $net $driver]
      } elseif {[string match BUF* $master] && [$inst getName] ni $keep} {
        incr repeated [dmu_repeat_branches $net $driver]
      } else {
        incr left
        puts [format "Clock slew %.1f ps at %s, driven by %s (%s), not repaired" $slew $pin [$inst getName] $master]
        continue
      }
      dict set changed [$net getName] 1
    }
    puts [format "Clock slew round %d: %d nets over %.0f ps at SS, %d buffers upsized, %d nets split, %d repeaters, %d left" \
      $round $over $target $resized $split $repeated $left]
    if {!$resized && !$split && !$repeated} break
  }
  estimate_parasitics -placement
}

# Print the worst clock pin slews at each corner
proc dmu_clock_slew_summary {channel port_nets} {
  foreach corner {slow typical fast} {
    set keys(-scenes) $corner
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    set worst_pin ""
    set pins 0
    foreach entry [dmu_clock_nets $port_nets] {
      lassign $entry net driver
      lassign [dmu_net_slew $net $scenes] slew pin
      incr pins [llength [dmu_net_loads $net]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    puts $channel [format "  Clock pins at %-7s %5d, worst slew %.1f ps at %s" $corner $pins $worst $worst_pin]
  }
}
