# Placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DMU_FLOW_DIR)/spare_names.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(DMU_FLOW_DIR)/dmu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(DMU_BUILD_DIR)/place_report.txt w]

# Write a line to the log and the summary
proc note {line} {
  global summary
  puts $line
  puts $summary $line
}

# Outline and cells
set die [$block getDieArea]
set core [$block getCoreArea]
note [format "Die  %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
note [format "Core %.2f x %.2f um at (%.2f, %.2f)" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
set cells 0
set cell_area 0
set macro_area 0
set vt {L 0 R 0 SL 0}
set spares 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr vt $flavor
  }
  if {[dmu_is_spare [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set logic [expr {$cells - $spares}]
note [format "Cells with spares %d, cell area %.0f um2, SRAM area %.0f um2, utilization %.1f%%" $cells $cell_area \
  $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
note [format "Cells without spares %d, cell area %.0f um2, utilization %.1f%%" $logic \
  [expr {$cell_area - $spare_area}] [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
note [format "Spare cells %d, %.1f um2, %.2f%% of the cells without spares" $spares $spare_area \
  [expr {100.0 * $spares / $logic}]]
note [format "Vt with spares: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT, limit 25%%)" [dict get $vt L] [dict get $vt R] \
  [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / $cells}]]
note [format "Vt without spares: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $vt L] \
  [expr {[dict get $vt R] - $spares}] [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / $logic}]]

# Global placement overflow and congestion, from the placer's log
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
set text [read $log]
close $log
set overflow [lindex [regexp -all -line -inline {^\s*\d+\s+\|\s+([\d.]+)\s+\|} $text] end]
set congestion [lindex [regexp -all -inline {final weighted congestion:\s+([\d.]+)} $text] end]
note "Global placement overflow $overflow, weighted congestion $congestion, target density $::env(PLACE_DENSITY)"
note "Legal placement: [expr {[catch {check_placement} message] ? "no, $message" : "yes"}]"

# Setup and hold at the slow corner, per clock, with the functional mode's
# derates and uncertainty and ideal clocks
foreach clock {clk axi_clk} {
  foreach side {max min} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach pin [sta::endpoints] {
      set slack [sta::endpoint_slack $pin $clock $side]
      if {$slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    note [format "%-7s %s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $clock \
      [expr {$side eq "max" ? "setup" : "hold "}] [expr {min(0, $worst)}] $total $count]
  }
}

# Start and end of each clock's worst setup path
foreach clock {clk axi_clk} {
  set path [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
  note [format "%-7s worst path %s -> %s, slack %.1f ps" $clock [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $summary

# Worst paths of each clock
foreach clock {clk axi_clk} {
  report_checks -path_delay max -path_group $clock -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/place_worst_$clock.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 20 -format end \
    >> $::env(REPORTS_DIR)/place_worst_$clock.rpt
}

# Boxes for the layout picture: SRAMs, lanes by color, scan flops, the rest
set boxes [open $::env(DMU_BUILD_DIR)/placed_boxes.txt w]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $boxes "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[regexp {^u_(red|green|blue)\.} $name -> color]} {
    set kind $color
  } elseif {[string match u_sense.* $name]} {
    set kind sense
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
