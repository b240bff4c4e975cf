# Timing summary by corner

# Write the worst and total negative slack of setup and hold at each corner
proc dmu_timing_summary {channel} {
  foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
      set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst 0.0
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
      }
      if {![llength $paths]} {
        set path [lindex [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        set worst [get_property $path slack]
      }
      set line [format "%-4s %-5s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $corner $check $worst $total \
        [llength $paths]]
      puts $line
      puts $channel $line
    }
  }
}

# Write the cell count, cell area and Vt mix, taps and fillers aside
proc dmu_cell_summary {channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr vt $flavor
    }
  }
  set line [format "Cells %d, cell area %.0f um2, LVT %d, RVT %d, SLVT %d (%.1f%% SLVT, limit 25%%)" $cells $area \
    [dict get $vt L] [dict get $vt R] [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / $cells}]]
  puts $line
  puts $channel $line
}

# Return the clock pins of the registers on paths between clk and axi_clk
proc dmu_crossing_registers {} {
  set names {}
  foreach {from to} {clk axi_clk axi_clk clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[$point is_top_level_port]} continue
        dict set names [get_full_name [$point instance]] 1
      }
    }
  }
  return [dict keys $names]
}

# Return the names of the registers on paths to or from a port. Clock
# ports are left out, and so are the resets, whose paths end in a
# set_max_delay, and scan_en, which the functional mode holds at 0.
proc dmu_port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]] || $name eq "scan_en"} continue
    switch [get_property $port direction] {
      input {lappend inputs $port}
      output {lappend outputs $port}
    }
  }
  set names {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path is_path_delay] || ![$path is_check]} continue
    dict set names [get_full_name [[$path pin] instance]] 1
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set names [get_full_name [$pin instance]] 1
  }
  return [dict keys $names]
}

# Return {pin {corner ps}} of one clock's register arrivals, all of them or
# those of the given registers
proc dmu_arrivals {clock {instances {}}} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set arrivals $pin [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
  }
  if {[llength $instances]} {
    set arrivals [dmu_select $arrivals $instances]
  }
  return $arrivals
}

# Return {pin {corner ps}} of one clock's arrivals at some register clock
# pins, a quicker count than over all registers
proc dmu_pin_arrivals {clock pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found $clock]} {
      dict set arrivals $pin [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
    }
  }
  return $arrivals
}

# Return the arrivals of the given registers
proc dmu_select {arrivals instances} {
  set wanted {}
  foreach name $instances {
    dict set wanted $name 1
  }
  return [dict filter $arrivals script {pin corners} {dict exists $wanted [get_full_name [$pin instance]]}]
}

# Return {count mean min max} of arrivals at one corner
proc dmu_spread {arrivals corner} {
  set values [lmap {pin corners} $arrivals {dict get $corners $corner}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Return the slew in ps at a pin, the worse of rise and fall, in the given
# scenes
proc dmu_pin_slew {pin scenes} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 1], [$vertex slew_scenes_string fall $scenes max 0 1])}]
}

# Return {ps pin} of the worst clock slew at a register at one corner
proc dmu_clock_slew {corner} {
  set keys(-scenes) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [dmu_pin_slew $pin $scenes]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Return {ps pin} of the worst clock slew at the input of a buffer,
# inverter or clock gate in a clock tree at one corner
proc dmu_tree_slew {corner} {
  set keys(-scenes) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  set worst_pin ""
  foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {[string match BUF* $type] || [string match *INV* $type]} {
      set pin [$cell find_pin A]
    } elseif {[string match ICG* $type]} {
      set pin [$cell find_pin CLK]
    } else {
      continue
    }
    if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
    set slew [dmu_pin_slew $pin $scenes]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Write both trees' insertion delay and spread at each corner, over all
# registers, the crossing registers and the port registers, and the worst
# clock slew at a register
proc dmu_clock_summary {channel crossing} {
  set ports [dmu_port_registers]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk axi_clk} {
    set all($clock) [dict map {pin corners} [dict get $latencies $clock] {
      dict map {corner seconds} $corners {expr {$seconds * 1e12}}
    }]
    set crossed($clock) [dmu_select $all($clock) $crossing]
    set ported($clock) [dmu_select $all($clock) $ports]
  }
  set corners [dict keys [lindex $all(clk) 1]]
  foreach corner $corners {
    foreach clock {clk axi_clk} {
      lassign [dmu_spread $all($clock) $corner] count mean low high
      lassign [dmu_spread $crossed($clock) $corner] crossing_count crossing_mean
      set line [format "%-7s %-7s %5d registers, insertion delay mean %.1f ps, %.1f to %.1f ps, spread %.1f ps,\
 %d crossing registers at %.1f ps" $corner $clock $count $mean $low $high [expr {$high - $low}] \
        $crossing_count $crossing_mean]
      puts $line
      puts $channel $line
      lassign [dmu_spread $all($clock) $corner] all_count all_mean
      lassign [dmu_spread $ported($clock) $corner] count mean low high
      set line [format "%-7s %-7s %5d port registers, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps,\
 worst %.1f ps from their mean, %.1f ps from the mean of all registers" $corner $clock $count $mean $low \
        $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}] \
        [expr {max($high - $all_mean, $all_mean - $low)}]]
      puts $line
      puts $channel $line
    }
  }
  foreach corner $corners {
    lassign [dmu_clock_slew $corner] slew pin
    set line [format "Worst clock slew at a register, %s corner: %.1f ps at %s" $corner $slew $pin]
    puts $line
    puts $channel $line
    lassign [dmu_tree_slew $corner] slew pin
    set line [format "Worst clock slew at a tree cell, %s corner: %.1f ps at %s" $corner $slew $pin]
    puts $line
    puts $channel $line
  }
}
