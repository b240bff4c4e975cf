# Floorplan and scan check

source $::env(DMU_FLOW_DIR)/layout.tcl
source $::env(DMU_FLOW_DIR)/spare_names.tcl

set failures 0

# Print one check's outcome and count a miss
proc report {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# Run a check body; an error in it counts as a miss
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report 0 $name "could not check: $message"
  }
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Outline: the die's aspect, and the floorplan stage's starting utilization
check outline {
  set log [open $::env(LOG_DIR)/2_1_floorplan.log]
  set text [read $log]
  close $log
  if {![regexp {Core BBox: \(\s*([\d.]+)\s+([\d.]+)\s*\)\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)} $text -> x0 y0 x1 y1]} {
    error "no core box in the floorplan log"
  }
  if {![regexp {Effective utilization:\s+([\d.]+)} $text -> utilization]} {
    error "no utilization in the floorplan log"
  }
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set aspect [expr {$width / $height}]
  report [expr {abs($aspect / 1.4 - 1) < 0.001}] aspect [format "die %.2f x %.2f um, width/height %.4f (1.4)" \
    $width $height $aspect]
  report [expr {abs($utilization - 0.54) < 0.005}] utilization "starting utilization $utilization (0.54)"
  set same [expr {abs([$core xMin] / double($dbu) - $x0) < 0.001 && abs([$core yMax] / double($dbu) - $y1) < 0.001}]
  report $same "core unchanged" "core of the checked database is the floorplan's"
}

# SRAM columns: orientation, south edge, stacking, order and grid
check columns {
  set layout [dmu_layout $block]
  set west [$core xMin]
  foreach color $::dmu_colors {
    set bank0 [dmu_bank $block $color 0]
    set bank1 [dmu_bank $block $color 1]
    set box0 [$bank0 getBBox]
    set box1 [$bank1 getBBox]
    set gap [expr {([$box1 yMin] - [$box0 yMax]) / double($dbu)}]
    set ok [expr {[$bank0 getOrient] eq "R180" && [$bank1 getOrient] eq "MY"}]
    report $ok "$color orientation" "bank 0 [$bank0 getOrient] (R180), bank 1 [$bank1 getOrient] (MY)"
    set ok [expr {[$box0 yMin] == [$core yMin] && [$box0 xMin] == [$box1 xMin] && $gap >= 0.5 && $gap <= 2.0}]
    report $ok "$color stack" [format "bank 0 at the south edge %s, banks aligned %s, gap %.2f um (0.5 to 2)" \
      [expr {[$box0 yMin] == [$core yMin] ? "yes" : "no"}] [expr {[$box0 xMin] == [$box1 xMin] ? "yes" : "no"}] $gap]
    set ok [expr {[$box0 xMin] == [dict get $layout column $color] && [$box0 xMin] > $west}]
    report $ok "$color position" [format "x %.3f um, planned %.3f" [expr {[$box0 xMin] / double($dbu)}] \
      [expr {[dict get $layout column $color] / double($dbu)}]]
    set west [$box0 xMax]
    set site [expr {([$box0 xMin] - [$core xMin]) % 54 == 0 && ([$box0 yMin] - [$core yMin]) % 270 == 0 \
      && ([$box1 yMin] - [$core yMin]) % 270 == 0}]
    set tracks 1
    set grid [$block findTrackGrid [$tech findLayer M4]]
    set first [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $first}]
    foreach bank [list $bank0 $bank1] {
      foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y - $first) % $pitch != 0} {
          set tracks 0
        }
      }
    }
    report [expr {$site && $tracks}] "$color grid" "on the site grid [expr {$site ? "yes" : "no"}], pins on M4 tracks [expr {$tracks ? "yes" : "no"}]"
  }
}

# Keep-outs: a placement blockage over each gap, and a halo on each SRAM
check keep-outs {
  foreach color $::dmu_colors {
    set box0 [[dmu_bank $block $color 0] getBBox]
    set box1 [[dmu_bank $block $color 1] getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= [$box0 xMin] && [$box xMax] >= [$box0 xMax] && [$box yMin] <= [$box0 yMax] \
        && [$box yMax] >= [$box1 yMin]} {
        set covered 1
      }
    }
    report $covered "$color gap blockage" "placement blockage between the banks"
  }
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::dmu_sram_master} continue
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend halos "[$inst getName] none"
    } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $dbu} {
      lappend halos "[$inst getName] under 1 um"
    }
  }
  report [expr {![llength $halos]}] halos [expr {[llength $halos] ? [join $halos ", "] : "every SRAM has a halo of at least 1 um"}]
}

# Pins: edge by port prefix, sense bus in the corridor on M5 and M7
check pins {
  set layout [dmu_layout $block]
  set die [$block getDieArea]
  set rules {
    west {pix_in_* s_axi_* clk axi_clk rst_n axi_rst_n scan_*}
    east {pix_out_*}
    north {comp_wr_* sense_out_*}
    south {sense_in_*}
  }
  set misplaced {}
  set sense_layers {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    dict for {side patterns} $rules {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    set pins [$bterm getBPins]
    if {$edge eq "" || ![llength $pins]} {
      lappend misplaced "$name (no rule or no pin)"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      west  { set on [expr {[$box xMin] == [$die xMin]}] }
      east  { set on [expr {[$box xMax] == [$die xMax]}] }
      north { set on [expr {[$box yMax] == [$die yMax]}] }
      south { set on [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$on} {
      lappend misplaced "$name (not on the $edge edge)"
    }
    if {[string match sense_* $name]} {
      lassign [dict get $layout corridor] x0 x1
      if {$x < $x0 || $x > $x1} {
        lappend misplaced "$name (outside the corridor)"
      }
      dict incr sense_layers [[$box getTechLayer] getName]
    }
    if {[string match comp_wr_* $name]} {
      set red_x [dict get $layout column red]
      set green_x [expr {[dict get $layout column green] + [dict get $layout column_width]}]
      if {$x < $red_x || $x > $green_x} {
        lappend misplaced "$name (not above the red and green columns)"
      }
    }
    incr count
  }
  report [expr {![llength $misplaced]}] "pin sides" [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$count signal pins on their edges"}]
  set ok [expr {[lsort [dict keys $sense_layers]] eq {M5 M7}}]
  report $ok "sense pin layers" "sense pins per layer: $sense_layers (M5 and M7)"
}

# Layers: signals to M7, supply pins on M9
check layers {
  set top [[$tech findLayer M7] getRoutingLevel]
  report [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "routing layer" "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) (M7)"
  set high {}
  set supply {}
  foreach bterm [$block getBTerms] {
    set is_supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$is_supply} {
          dict incr supply [$layer getName]
        } elseif {[$layer getRoutingLevel] > $top || [$layer getRoutingLevel] < 1} {
          lappend high "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  report [expr {![llength $high]}] "signal pin layers" [expr {[llength $high] ? [join [lrange $high 0 9] ", "] : "every signal pin on M1 to M7"}]
  report [expr {[dict keys $supply] eq {M9}}] "supply pin layers" "supply pin shapes per layer: $supply (M9 only)"
}

# Scan: trace each chain from scan_in to scan_out through buffers
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

check scan {
  set on_chain {}
  set chains 0
  set broken {}
  for {set index 0} {$index < 17} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while 1 {
      set next {}
      foreach load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$index\]"} {
            set next done
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend next [$load getInst]
        }
      }
      if {$next eq "done"} {
        incr chains
        break
      }
      if {[llength $next] != 1} {
        lappend broken "chain $index breaks after $length flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend broken "chain $index loops at [$flop getName]"
        break
      }
      dict set on_chain [$flop getName] $index
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    puts [format "      chain %2d: %d flops" $index $length]
  }
  report [expr {$chains == 17 && ![llength $broken]}] "scan chains" "$chains of 17 chains reach their scan_out [join $broken {, }]"
  set missing 0
  set synchronizers 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} continue
    set name [$inst getName]
    if {[string match $::dmu_sync_pattern $name]} {
      incr synchronizers
      set wanted 0
    } elseif {[dmu_is_spare $name]} {
      incr spares
      set wanted 0
    } else {
      set wanted 1
    }
    if {[dict exists $on_chain $name] != $wanted} {
      incr missing
    }
  }
  report [expr {!$missing && $synchronizers > 0}] "scan coverage" \
    "[dict size $on_chain] flops on chains, $missing misplaced, $synchronizers synchronizer and $spares spare flops off the chains"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
