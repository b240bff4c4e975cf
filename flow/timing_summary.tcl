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

# Return {count mean min max} of one clock's latency in ps at one corner, at
# the given registers or at all of them
proc dmu_tree_latency {clock corner {instances {}}} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[llength $instances] && [get_full_name [$pin instance]] ni $instances} continue
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Write both trees' insertion delay and spread at each corner, and the worst
# clock slew at a register
proc dmu_clock_summary {channel crossing} {
  foreach corner {slow fast} {
    foreach clock {clk axi_clk} {
      lassign [dmu_tree_latency $clock $corner] count mean low high
      lassign [dmu_tree_latency $clock $corner $crossing] crossing_count crossing_mean
      set line [format "%-4s %-7s %5d registers, insertion delay mean %.1f ps, %.1f to %.1f ps, spread %.1f ps,\
 %d crossing registers at %.1f ps" $corner $clock $count $mean $low $high [expr {$high - $low}] \
        $crossing_count $crossing_mean]
      puts $line
      puts $channel $line
    }
  }
  set worst_slew 0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line [format "Worst clock slew at a register, slow corner: %.1f ps at %s" $worst_slew $worst_pin]
  puts $line
  puts $channel $line
}
