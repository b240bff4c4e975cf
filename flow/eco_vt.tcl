# Timing repair by Vt swaps

# Flavors from the slowest to the fastest
set ::dmu_flavors {R L SL}

# Return the twin of a master one flavor slower or faster, or "" where none
# has the same footprint and pin shapes. A swap to it needs no new wiring.
set ::dmu_vt_twins {}
proc dmu_vt_twin {name step} {
  set key $name,$step
  if {[dict exists $::dmu_vt_twins $key]} {
    return [dict get $::dmu_vt_twins $key]
  }
  set twin ""
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor]} {
    set index [expr {[lsearch $::dmu_flavors $flavor] + $step}]
    if {$index >= 0 && $index < [llength $::dmu_flavors]} {
      set candidate $stem[lindex $::dmu_flavors $index]
      set db [ord::get_db]
      set master [$db findMaster $name]
      set other [$db findMaster $candidate]
      if {$other ne "NULL" && [llength [get_lib_cells -quiet */$candidate]] >= 2 \
        && [dmu_vt_shapes $master] eq [dmu_vt_shapes $other]} {
        set twin $candidate
      }
    }
  }
  dict set ::dmu_vt_twins $key $twin
  return $twin
}

# Return a master's size and pin shapes as text
proc dmu_vt_shapes {master} {
  set terms {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terms [list [$mterm getName] [lsort $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $terms]]
}

# Return the worst slack of a check over an instance's pins and the pins
# that drive its inputs, at every corner. Clock pins are left out, because
# a tree buffer's slack is that of every register it clocks.
proc dmu_vt_slack {inst side} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} continue
    lappend pins $pin
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slew bound of the swaps in ps at SS, the flow constraints' max_transition.
# Sign-off holds slew to 320 ps at SS. On run 9's routed database, hold
# swaps to slower twins without this bound left seven pins over it, the
# worst a hold buffer's output at 426.9 ps.
set ::dmu_vt_slew_limit 260.0

# Return the worst slew in ps at SS at an instance's output pins and at
# the pins that they drive
proc dmu_vt_output_slew {inst} {
  set keys(-scenes) slow
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    set worst [expr {max($worst, [dmu_pin_slew $pin $scenes])}]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [dmu_pin_slew $load $scenes])}]
    }
  }
  return $worst
}

# Return the worst slack of a check at an instance's output pins
proc dmu_vt_own_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the instances on a path's data part that may change flavor: no
# clock gate, SRAM, tie or filler, and nothing that drives a clock net
proc dmu_vt_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin]} continue
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set name [get_full_name $inst]
    if {[dict exists $cells $name]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [$db_inst isFixed]} continue
    set master [[$db_inst getMaster] getName]
    if {[string match ICG* $master] || [string match *TIE* $master] || [string match fakeram* $master]} continue
    set clock 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    dict set cells $name $inst
  }
  return $cells
}

# Return the failing paths of one check at a corner, one per endpoint
proc dmu_vt_failing {scene side margin count} {
  return [find_timing_paths -scenes $scene -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}

# Swap cells on the paths that miss one check by a margin. Setup misses
# take faster twins, while hold on every cell stays at or above the lesser
# of its slack before and the hold margin. Hold misses take slower twins,
# while setup stays at or above the lesser of its slack before and the
# setup margin. Cells with the most room on the other check go first.
# Return the number of swaps.
proc dmu_vt_repair {side margins rounds} {
  lassign $margins setup_margin hold_margin
  if {$side eq "max"} {
    set step 1
    set scenes {slow}
    set guard_side min
    set margin $setup_margin
    set guard_margin $hold_margin
  } else {
    set step -1
    set scenes {fast slow}
    set guard_side max
    set margin $hold_margin
    set guard_margin $setup_margin
  }
  set swaps 0
  set refused {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set seen 0
    foreach scene $scenes {

      # Read the paths before any swap, since a swap frees them
      set failing {}
      foreach path [dmu_vt_failing $scene $side $margin 200] {
        lappend failing [list [get_property $path endpoint] [dmu_vt_path_cells $path]]
      }
      foreach entry $failing {
        incr seen
        lassign $entry pin cells

        # Order the cells by their room on the other check
        set candidates {}
        dict for {name inst} $cells {
          if {[dict exists $refused $name]} continue
          set master [get_property $inst ref_name]
          set twin [dmu_vt_twin $master $step]
          if {$twin eq ""} continue
          lappend candidates [list $name $inst $master $twin [dmu_vt_slack $inst $guard_side]]
        }
        foreach candidate [lsort -real -decreasing -index 4 $candidates] {
          lassign $candidate name inst master twin room
          set before [get_property $pin slack_$side]
          if {$before >= $margin} break
          if {$room < $guard_margin} {
            dict set refused $name 1
            continue
          }
          set own_before [dmu_vt_own_slack $inst $side]
          set slew_before [dmu_vt_output_slew $inst]
          replace_cell $inst $twin
          # A swap stands where the endpoint gains, or where it holds and
          # the cell's own output gains: where several paths meet at the
          # endpoint, one swap alone moves only one of them (run 9's blue
          # sum_4[34] had three launching registers within 3 ps)
          set after [get_property $pin slack_$side]
          set gained [expr {$after > $before || \
            ($after >= $before - 0.01 && [dmu_vt_own_slack $inst $side] > $own_before + 0.5)}]
          if {[dmu_vt_slack $inst $guard_side] < min($room, $guard_margin) || !$gained || \
            [dmu_vt_output_slew $inst] > max($slew_before, $::dmu_vt_slew_limit)} {
            replace_cell $inst $master
            dict set refused $name 1
            continue
          }
          incr swaps
          incr changed
        }
      }
    }
    puts [format "Vt repair of %s, round %d: %d paths under the margin, %d swaps" \
      [expr {$side eq "max" ? "setup" : "hold"}] $round $seen $changed]
    if {!$changed} break
  }
  return $swaps
}

# Return the register instances that a clock buffer's output reaches,
# through buffers only, or "" when it reaches a clock gate, an SRAM, a port
# or more than a number of registers. The tree builder's dummy loads
# (inverters with an open output) are passed over; on run 14's routed
# database one of them behind a leaf buffer had stopped every clock swap
# there.
proc dmu_vt_clock_registers {inst limit} {
  set registers {}
  set pending [list [sta::sta_to_db_inst $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending db_inst]
    set net [[$db_inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending $load
      } elseif {[string match INV* $master] && [[$load findITerm Y] getNet] eq "NULL"} {
        # A dummy load that the tree builder added for balance (clkload*),
        # with its output open: no register behind it
        continue
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend registers [$load getName]
      } else {
        return ""
      }
    }
    if {[llength $registers] > $limit} {
      return ""
    }
  }
  return $registers
}

# Return {setup hold} of the worst slack that some registers launch (at
# their outputs) and capture (at their data inputs), at every corner
proc dmu_vt_register_slacks {names} {
  set setup 1e30
  set hold 1e30
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[sta::is_clock $pin]} continue
      set direction [get_property $pin direction]
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack]} continue
        if {$side eq "max" && $direction eq "output"} {
          set setup [expr {min($setup, $slack)}]
        } elseif {$side eq "min" && $direction eq "input"} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
  }
  return [list $setup $hold]
}

# Useful skew by Vt swaps on the clock network, which need no new wiring.
# For each register that misses setup at SS by a margin, the buffers on its
# clock path that reach only a few registers (no port register, clock gate
# or SRAM) take slower twins, one flavor at a time, which delays its
# capture clock. A swap stands only where the endpoint gains, the registers
# behind the buffer keep the lesser of their slack before and the margins
# on the paths they launch (setup) and capture (hold), and their clock slew
# at SS stays within a limit. Return the number of swaps.
proc dmu_vt_skew {margins max_registers slew_limit} {
  lassign $margins setup_margin hold_margin
  set ports {}
  foreach name [dmu_port_registers] {
    dict set ports $name 1
  }
  set keys(-scenes) slow
  set scenes [sta::parse_scenes_or_all keys]
  set ends {}
  foreach path [dmu_vt_failing slow max $setup_margin 200] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    lappend ends [get_full_name $pin]
  }
  set swaps 0
  foreach end $ends {
    set pin [get_pins $end]
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} continue
    set here $clock_pin
    while {1} {
      set driver ""
      set iterator [[$here net] pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver]} {
          set driver $other
        }
      }
      $iterator finish
      if {$driver eq "" || [$driver is_top_level_port]} break
      set buffer [$driver instance]
      if {![string match BUF* [get_property $buffer ref_name]]} break
      set registers [dmu_vt_clock_registers $buffer $max_registers]
      if {![llength $registers]} break
      set port 0
      foreach name $registers {
        if {[dict exists $ports $name]} {
          set port 1
        }
      }
      if {$port} break
      set here [$buffer find_pin A]
      lassign [dmu_vt_register_slacks $registers] setup_before hold_before
      while {[get_property $pin slack_max] < $setup_margin} {
        set master [get_property $buffer ref_name]
        set twin [dmu_vt_twin $master -1]
        if {$twin eq ""} break
        set before [get_property $pin slack_max]
        replace_cell $buffer $twin
        lassign [dmu_vt_register_slacks $registers] setup_after hold_after
        set slew 0.0
        foreach name $registers {
          set slew [expr {max($slew, [dmu_pin_slew [[get_cells $name] find_pin CLK] $scenes])}]
        }
        if {[get_property $pin slack_max] <= $before || $slew > $slew_limit || \
          $setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_margin)} {
          replace_cell $buffer $master
          break
        }
        puts [format "Clock Vt swap %s %s -> %s for %s: %.1f -> %.1f ps, %d registers behind it" \
          [get_full_name $buffer] $master $twin $end $before [get_property $pin slack_max] [llength $registers]]
        incr swaps
      }
      if {[get_property $pin slack_max] >= $setup_margin} break
    }
  }
  return $swaps
}

# Repair slew by faster twins, which need no new wiring. Each pin whose
# slew at SS is over a bound gets its driver swapped to a faster twin, one
# flavor at a time, where hold at every corner keeps the lesser of its
# slack before and the margin, and the slew falls. On run 9's routed
# database seven pins stood over sign-off's 320 ps at SS, the worst the
# output of the hold buffer hold19945 (HB4xp67, RVT) at 426.9 ps, placed by
# hold repair on global-route parasitics. Return the number of swaps.
proc dmu_vt_slew_repair {bound hold_margin} {
  set keys(-scenes) slow
  set scenes [sta::parse_scenes_or_all keys]
  set drivers {}
  foreach net [get_nets -hierarchical *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $outputs] != 1} continue
    set worst 0.0
    foreach pin [concat $outputs $loads] {
      if {![catch {dmu_pin_slew $pin $scenes} slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $bound} {
      dict set drivers [get_full_name [[lindex $outputs 0] instance]] $worst
    }
  }
  set swaps 0
  dict for {name worst} $drivers {
    set inst [get_cells $name]
    while {[dmu_vt_output_slew $inst] > $bound} {
      set master [get_property $inst ref_name]
      set twin [dmu_vt_twin $master 1]
      if {$twin eq ""} break
      set before [dmu_vt_output_slew $inst]
      set room [dmu_vt_slack $inst min]
      replace_cell $inst $twin
      set after [dmu_vt_output_slew $inst]
      if {$after >= $before || [dmu_vt_slack $inst min] < min($room, $hold_margin)} {
        replace_cell $inst $master
        puts [format "Slew at %s (%s): %.1f ps, swap to %s refused" $name $master $before $twin]
        break
      }
      puts [format "Slew at %s: %s -> %s, %.1f -> %.1f ps" $name $master $twin $before $after]
      incr swaps
    }
  }
  return $swaps
}

# Hold repair by useful skew on the launch side, which needs no new wiring.
# For each register input that still misses hold at a corner by the hold
# margin after the data-path swaps, the buffers on the clock path of the
# register that launches the path, which reach only a few registers (no
# port register, clock gate or SRAM), take slower twins, one flavor at a
# time, which delays the launch. A swap stands only where the endpoint
# gains, the registers behind the buffer keep the lesser of their slack
# before and the margins on the paths they launch (setup) and capture
# (hold), and their clock slew at SS stays within a limit. On run 14's
# routed database the data-path swaps left one hold miss, -0.5 ps at FF on
# a scan hop into a register of the green reciprocal tables, whose launching
# register has no slower data-path twin that keeps its setup. Return the
# number of swaps.
proc dmu_vt_hold_skew {margins max_registers slew_limit} {
  lassign $margins setup_margin hold_margin
  set ports {}
  foreach name [dmu_port_registers] {
    dict set ports $name 1
  }
  set keys(-scenes) slow
  set scenes [sta::parse_scenes_or_all keys]
  set ends {}
  foreach scene {slow fast} {
    foreach path [dmu_vt_failing $scene min $hold_margin 200] {
      set pin [get_property $path endpoint]
      set start [get_property $path startpoint]
      if {[$pin is_top_level_port] || [$start is_top_level_port]} continue
      dict set ends [get_full_name $pin] [get_full_name [$start instance]]
    }
  }
  set swaps 0
  dict for {end launcher} $ends {
    set pin [get_pins $end]
    set clock_pin [[get_cells $launcher] find_pin CLK]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} continue
    set here $clock_pin
    while {1} {
      set driver ""
      set iterator [[$here net] pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver]} {
          set driver $other
        }
      }
      $iterator finish
      if {$driver eq "" || [$driver is_top_level_port]} break
      set buffer [$driver instance]
      if {![string match BUF* [get_property $buffer ref_name]]} break
      set registers [dmu_vt_clock_registers $buffer $max_registers]
      if {![llength $registers]} break
      set port 0
      foreach name $registers {
        if {[dict exists $ports $name]} {
          set port 1
        }
      }
      if {$port} break
      set here [$buffer find_pin A]
      lassign [dmu_vt_register_slacks $registers] setup_before hold_before
      while {[get_property $pin slack_min] < $hold_margin} {
        set master [get_property $buffer ref_name]
        set twin [dmu_vt_twin $master -1]
        if {$twin eq ""} break
        set before [get_property $pin slack_min]
        replace_cell $buffer $twin
        lassign [dmu_vt_register_slacks $registers] setup_after hold_after
        set slew 0.0
        foreach name $registers {
          set slew [expr {max($slew, [dmu_pin_slew [[get_cells $name] find_pin CLK] $scenes])}]
        }
        if {[get_property $pin slack_min] <= $before || $slew > $slew_limit || \
          $setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_margin)} {
          replace_cell $buffer $master
          break
        }
        puts [format "Clock Vt swap %s %s -> %s for hold at %s: %.1f -> %.1f ps, %d registers behind it" \
          [get_full_name $buffer] $master $twin $end $before [get_property $pin slack_min] [llength $registers]]
        incr swaps
      }
      if {[get_property $pin slack_min] >= $hold_margin} break
    }
  }
  return $swaps
}
