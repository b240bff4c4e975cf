# Clock tree finish

source [file join $::env(DMU_FLOW_DIR) layout.tcl]
source [file join $::env(DMU_FLOW_DIR) timing_summary.tcl]
set block [ord::get_db_block]
set layout [dmu_layout $block]
set dbu [dict get $layout dbu]
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# No clock-net buffering after the tree: in run 2, repair_clock_nets
# -max_wire_length 40 added up to 145 ps to single branches and spread the
# register arrivals over 212.5 ps. The table registers are now placed in
# their lanes, so their gated leaf nets stay short. The call below buffers
# nothing, since no clock net is 1 mm long, but without it the moves and
# insertions that follow stop with EST-0104 (inconsistent parasitics state).
repair_clock_nets -max_wire_length 1000

# Collect the clk trunk, the buffer chain from the port to the root of the
# register tree
set port_net [[$block findBTerm clk] getNet]
set inst [$block findInst clkbuf_0_clk_regs]
if {$inst eq "NULL"} {
  error "no root buffer of the clk register tree"
}
set trunk [list $inst]
while {[set net [[$inst findITerm A] getNet]] ne $port_net} {
  set inst [[$net getFirstOutput] getInst]
  set trunk [linsert $trunk 0 $inst]
}

# Place the trunk at mid-height. The first buffer goes to the middle of the
# control strip, the second to the middle of the red lane and the rest,
# with the register tree's root, to the green lane, so that no trunk buffer
# stands at an SRAM column or its pin edge.
set stops {}
foreach strip [list [dict get $layout control] [dict get $layout lane red]] {
  lappend stops [expr {([lindex $strip 0] + [lindex $strip 1]) / 2}]
}
lassign [dict get $layout lane green] green_x0 green_x1
set green_middle [expr {($green_x0 + $green_x1) / 2}]
set spacing [expr {round(3.0 * $dbu)}]
set remaining [expr {[llength $trunk] - [llength $stops]}]
for {set i 0} {$i < $remaining} {incr i} {
  lappend stops [expr {$green_middle - ($remaining - 1 - $i) * $spacing}]
}
foreach inst $trunk x $stops {
  if {$inst eq ""} break
  set x [expr {round($x)}]
  $inst setLocation $x $middle_y
  puts [format "Trunk %-24s %-20s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
}

# Hang each SRAM clock pin on a buffer of its own, fed from the net above
# the nearest leaf of the register tree. Its 25 fF pin on a shared leaf
# broke the clock slew limit, and this keeps the SRAM at the registers'
# depth in the tree.
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_clk_regs$} [$net getName]]} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  error "no leaf net of the clk register tree"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::dmu_sram_master} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    error "[$inst getName]/clk is still on [[$pin getNet] getName]"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  $pin connect $parent
  set bank [regsub -all {[^a-z0-9]+} [$inst getName] _]
  insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list [expr {$pin_x / double($dbu) + 3.0}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_$bank -net_name clknet_$bank
  puts [format "Connect %s/clk through clkbuf_%s to %s" [$inst getName] $bank [$parent getName]]
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(DMU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the axi_clk tree at its root until its crossing registers are
# clocked with those of clk, within 15 ps
set crossing [dmu_crossing_registers]
puts "[llength $crossing] registers on paths between clk and axi_clk"
set axi_net [[[$block findBTerm axi_clk] getNet] getName]
set axi_pin [lindex [[$block findBTerm axi_clk] getBPins] 0]
set axi_x [expr {[[$axi_pin getBBox] xMax] / double($dbu) + 3.0}]
set axi_y [expr {[[$axi_pin getBBox] yMin] / double($dbu)}]
set step 0
set step_delay 0.0
while {1} {
  set clk_mean [lindex [dmu_tree_latency clk slow $crossing] 1]
  set axi_mean [lindex [dmu_tree_latency axi_clk slow $crossing] 1]
  set gap [expr {$clk_mean - $axi_mean}]
  puts [format "Crossing registers: clk %.1f ps, axi_clk %.1f ps, gap %.1f ps after %d buffers" \
    $clk_mean $axi_mean $gap $step]
  if {$gap < 15 || $step >= 40} break

  # Add three quarters of the buffers that the last step's delay calls for,
  # one at first. The first buffer drives the whole tree and each later one
  # only the buffer before it, so the first step's delay is no guide: a
  # full step from it once overshot by 114 ps.
  if {[info exists last_gap] && $last_gap > $gap} {
    set step_delay [expr {($last_gap - $gap) / $added}]
  }
  set added [expr {$step_delay > 0 ? max(1, int(0.75 * ($gap - 5) / $step_delay)) : 1}]
  for {set i 0} {$i < $added} {incr i} {
    insert_buffer -net $axi_net -buffer_cell BUFx4f_ASAP7_75t_L -location [list $axi_x $axi_y] \
      -buffer_name axi_clk_delay_$step -net_name axi_clk_delayed_$step
    incr step
  }
  set last_gap $gap
  estimate_parasitics -placement
}
if {abs($gap) >= 15} {
  error "axi_clk is $gap ps ahead of clk at the crossing registers"
}
detailed_placement
estimate_parasitics -placement

# Record both trees
set summary [open $::env(DMU_BUILD_DIR)/cts_report.txt w]
dmu_clock_summary $summary $crossing
report_clock_skew -setup -scenes slow -digits 1 > $::env(REPORTS_DIR)/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/cts_skew.rpt
puts $summary "Before repair"
dmu_timing_summary $summary

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts $summary "After repair"
dmu_timing_summary $summary
close $summary
