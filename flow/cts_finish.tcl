# Clock tree finish

source [file join $::env(DMU_FLOW_DIR) layout.tcl]
source [file join $::env(DMU_FLOW_DIR) timing_summary.tcl]
source [file join $::env(DMU_FLOW_DIR) cts_slew.tcl]
set block [ord::get_db_block]
set layout [dmu_layout $block]
set dbu [dict get $layout dbu]
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# Return the pin that drives a pin's net
proc dmu_driver {pin} {
  set iterator [[$pin net] pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      set found $other
      break
    }
  }
  $iterator finish
  return $found
}

# Return the clock input of the buffer or clock gate that drives a pin, or
# "" where a port or another cell drives it
proc dmu_feeding_pin {pin} {
  set driver [dmu_driver $pin]
  if {$driver eq "" || [$driver is_top_level_port]} {
    return ""
  }
  set instance [$driver instance]
  set cell [get_property $instance ref_name]
  if {[string match BUF* $cell]} {
    return [$instance find_pin A]
  }
  if {[string match ICG* $cell]} {
    return [$instance find_pin CLK]
  }
  return ""
}

# Return 1 if a pin's net feeds no buffer or clock gate
proc dmu_is_leaf_net {pin} {
  set iterator [[$pin net] pin_iterator]
  set leaf 1
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_top_level_port] || ![$other is_load]} continue
    set cell [get_property [$other instance] ref_name]
    if {[string match BUF* $cell] || [string match ICG* $cell]} {
      set leaf 0
      break
    }
  }
  $iterator finish
  return $leaf
}

# Return a pin's location in um
proc dmu_pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Put delay buffers in front of pins on one net. The last buffer drives the
# pins, so it is the stronger lift cell where it drives more than four
# registers and a BUFx6f where it drives more than twelve, and the first is
# always a BUFx2, so that the net above carries no strong cell's input. A
# BUFx4f at the end of a chain in front of 20 sense exit registers left
# them at 73.1 ps of clock slew at SS on global-route parasitics.
proc dmu_delay_pins {pins count} {
  set location [dmu_pin_location [lindex $pins 0]]
  if {[llength $pins] > 4} {
    set count [expr {max($count, 2)}]
  }
  for {set i 0} {$i < $count} {incr i} {
    incr ::dmu_balance_count
    set cell [expr {$i == $count - 1 && [llength $pins] > 4 ? $::dmu_lift_cell : $::dmu_delay_cell}]
    if {$i == $count - 1 && [llength $pins] > 12} {
      set cell BUFx6f_ASAP7_75t_SL
    }
    insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
      -buffer_name clkbuf_delay_$::dmu_balance_count -net_name clknet_delay_$::dmu_balance_count
  }
}

# Move a pin to the net one buffer above its own, if that buffer's driver
# lies within reach, off the trunk and no clock gate. A pin moves once at
# most, because each move loads a net higher in the tree.
proc dmu_advance_pin {pin} {
  if {[dict exists $::dmu_advanced $pin]} {
    return 0
  }
  set above [dmu_feeding_pin $pin]
  if {$above eq "" || ![string match BUF* [get_property [$above instance] ref_name]]} {
    return 0
  }
  set source [dmu_driver $above]
  if {$source eq "" || [$source is_top_level_port] || [string match ICG* [get_property [$source instance] ref_name]]} {
    return 0
  }
  lassign [dmu_pin_location $pin] x y
  lassign [dmu_pin_location $source] source_x source_y
  if {abs($x - $source_x) + abs($y - $source_y) > $::dmu_reach} {
    return 0
  }
  if {[get_full_name [$source instance]] in $::dmu_trunk_names} {
    return 0
  }
  dict set ::dmu_advanced $pin 1
  set iterm [sta::sta_to_db_pin $pin]
  set net [sta::sta_to_db_net [$above net]]
  $iterm disconnect
  $iterm connect $net
  return 1
}

# Return {corner ps} of the mean arrival of some pins
proc dmu_mean {arrivals pins} {
  set sums {}
  set count 0
  foreach pin $pins {
    if {![dict exists $arrivals $pin]} continue
    dict for {corner value} [dict get $arrivals $pin] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $value}]
    }
    incr count
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# Return a group's offset from the target in ps at SS, the mean of the
# offsets at each corner scaled to SS
proc dmu_offset {mean target} {
  set offsets {}
  dict for {corner value} $mean {
    lappend offsets [expr {($value - [dict get $target $corner]) * [dict get $target slow] / [dict get $target $corner]}]
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# Shift groups of register clock pins toward a target arrival at SS. A group
# is {handle pins}: early groups get delay buffers in front of the handle,
# or in front of the pins where the handle is empty, and late groups have
# the handle moved one buffer up. Return the number of groups changed.
proc dmu_balance_groups {label groups arrivals target tolerance {advance 1}} {
  set early 0
  set advanced {}
  foreach {handle pins} $groups {
    set mean [dmu_mean $arrivals $pins]
    if {![dict size $mean]} continue
    set offset [dmu_offset $mean $target]
    if {$offset < -$tolerance} {
      set count [expr {max(1, round(-$offset / $::dmu_delay_step))}]
      dmu_delay_pins [expr {$handle eq "" ? $pins : [list $handle]}] $count
      incr early
    } elseif {$offset > $tolerance && $advance} {
      lappend advanced $handle $pins
    }
  }

  # Move pins only after every insertion. insert_buffer stops with EST-0104
  # on a net that was changed by hand since the last estimate.
  set late 0
  foreach {handle pins} $advanced {
    if {$handle eq ""} {
      incr late [dmu_lift_pins $pins]
    } else {
      incr late [dmu_advance_pin $handle]
    }
  }
  puts [format "Balance %s: target %.1f ps at SS, %d of %d groups delayed, %d of %d late ones moved up" $label \
    [dict get $target slow] \
    $early [expr {[llength $groups] / 2}] $late [expr {[llength $advanced] / 2}]]
  return [expr {$early + $late}]
}

# Return {handle pins ...} of the clock gates, each with its registers
proc dmu_gate_groups {arrivals} {
  set gates {}
  dict for {pin corners} $arrivals {
    set handle [dmu_feeding_pin $pin]
    while {$handle ne "" && ![string match ICG* [get_property [$handle instance] ref_name]]} {
      set handle [dmu_feeding_pin $handle]
    }
    if {$handle ne ""} {
      dict lappend gates $handle $pin
    }
  }
  return $gates
}

# Return {handle pins ...} of the leaf nets, each with its registers. The
# handle is the leaf buffer's input, or empty where the net feeds other
# buffers too.
proc dmu_leaf_groups {arrivals} {
  set nets {}
  dict for {pin corners} $arrivals {
    dict lappend nets [$pin net] $pin
  }
  set groups {}
  dict for {net pins} $nets {
    set handle [dmu_feeding_pin [lindex $pins 0]]
    if {$handle ne "" && ![dmu_is_leaf_net [lindex $pins 0]]} {
      set handle ""
    }
    lappend groups $handle $pins
  }
  return $groups
}

# Return {"" pins ...} of some registers, by net
proc dmu_net_groups {arrivals} {
  set nets {}
  dict for {pin corners} $arrivals {
    dict lappend nets [$pin net] $pin
  }
  set groups {}
  dict for {net pins} $nets {
    lappend groups "" $pins
  }
  return $groups
}

# Add a buffer on a net, placed at a location in um, and move some
# instance pins to its output
proc dmu_add_buffer {name cell net location iterms} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_$name]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# Return the mean location in um of some pins
proc dmu_centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [dmu_pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Hang late register clock pins on a buffer of their own, fed from the net
# two buffers above their own, so that they skip one buffer of the tree. A
# net that a clock gate drives feeds no lift: on run 8's placement one lift
# and its neighbours loaded the sense entry gate (ICGx1) to 419 ps of slew,
# and its registers came 100 ps late.
# Pins may be lifted again in a later round, but never onto the trunk,
# where the added load would delay every register.
proc dmu_lift_pins {pins} {
  set leaf [dmu_feeding_pin [lindex $pins 0]]
  if {$leaf eq "" || ![string match BUF* [get_property [$leaf instance] ref_name]]} {
    return 0
  }
  set above [dmu_feeding_pin $leaf]
  if {$above eq "" || ![string match BUF* [get_property [$above instance] ref_name]]} {
    return 0
  }
  set source [dmu_driver $above]
  if {$source eq "" || [$source is_top_level_port] || [string match ICG* [get_property [$source instance] ref_name]]} {
    return 0
  }
  set location [dmu_centroid $pins]
  lassign $location x y
  lassign [dmu_pin_location $source] source_x source_y
  if {abs($x - $source_x) + abs($y - $source_y) > $::dmu_reach || \
    [get_full_name [$source instance]] in $::dmu_trunk_names} {
    return 0
  }
  incr ::dmu_balance_count
  dmu_add_buffer lift_$::dmu_balance_count $::dmu_lift_cell [sta::sta_to_db_net [$above net]] $location \
    [lmap pin $pins {sta::sta_to_db_pin $pin}]
  return 1
}

# Split a leaf net whose far registers see a slow clock edge: the half of
# its registers away from the leaf buffer move to a copy of that buffer,
# fed from the same net
proc dmu_split_leaf {pins} {
  set leaf [dmu_feeding_pin [lindex $pins 0]]
  if {$leaf eq "" || ![string match BUF* [get_property [$leaf instance] ref_name]] || [llength $pins] < 4} {
    return 0
  }
  set xs [lmap pin $pins {lindex [dmu_pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [dmu_pin_location $pin] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [dmu_pin_location $pin] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  set leaf_position [lindex [dmu_pin_location $leaf] $axis]
  set low_distance [expr {abs([lindex [dmu_centroid $low] $axis] - $leaf_position)}]
  if {$low_distance < abs([lindex [dmu_centroid $high] $axis] - $leaf_position)} {
    set near $low
    set far $high
  } else {
    set near $high
    set far $low
  }
  incr ::dmu_balance_count
  dmu_add_buffer split_$::dmu_balance_count [get_property [$leaf instance] ref_name] \
    [sta::sta_to_db_net [$leaf net]] [dmu_centroid $far] [lmap pin $far {sta::sta_to_db_pin $pin}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [dmu_centroid $near] x y
  [sta::sta_to_db_inst [$leaf instance]] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  return 1
}

# Split every leaf net with a register clock slew over a limit at a corner
proc dmu_split_slow_leaves {corner limit} {
  set keys(-scenes) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[dmu_pin_slew $pin $scenes] > $limit} {
      dict set nets [$pin net] 1
    }
  }
  set split 0
  foreach net [dict keys $nets] {
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_top_level_port] && [$pin is_load] && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
    $iterator finish
    if {[dmu_is_leaf_net [lindex $pins 0]]} {
      incr split [dmu_split_leaf $pins]
    }
  }
  puts "Split $split of [dict size $nets] leaf nets with a clock slew over $limit ps at $corner"
  return $split
}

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

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(DMU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set crossing [dmu_crossing_registers]
puts "[llength $crossing] registers on paths between clk and axi_clk"
set summary [open $::env(DMU_BUILD_DIR)/cts_report.txt w]
puts $summary "After the tree builder"
dmu_clock_summary $summary $crossing
dmu_clock_slew_summary $summary [list $port_net [[$block findBTerm axi_clk] getNet]]

# Buffer the clk pin, so that both trees start from one edge that the
# chip's clock driver does not shape. The clock gates' tree root lies about
# 127 um from the pin, so its branch gets repeaters every 60 um at most.
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[$clk_box xMax] / double($dbu) + 3.0}]
set root_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2.0 / $dbu}]
insert_buffer -net [$port_net getName] -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $root_x $root_y] \
  -buffer_name clkbuf_root_clk -net_name clknet_root_clk
set port_net [[$block findBTerm clk] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || [[$root getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} {
  error "the clk pin drives more than its root buffer"
}
set gate_root [$block findInst clkbuf_0_clk]
if {$gate_root eq "NULL"} {
  error "no root buffer of the clk clock gates' tree"
}
set load [$gate_root findITerm A]
lassign [$load getAvgXY] ok gate_x gate_y
set gate_x [expr {$gate_x / double($dbu)}]
set gate_y [expr {$gate_y / double($dbu)}]
set repeaters [expr {int(ceil((abs($gate_x - $root_x) + abs($gate_y - $root_y)) / 60.0)) - 1}]
set ::dmu_fixed_buffers [concat [lmap inst $trunk {$inst getName}] [$root getName]]
puts "Root buffer [$root getName] at ([format %.2f $root_x], [format %.2f $root_y])"

# Insert buffer names get a number appended, so each repeater is found as
# the new driver of the pin that it was put in front of
for {set i $repeaters} {$i >= 1} {incr i -1} {
  set fraction [expr {double($i) / ($repeaters + 1)}]
  set x [expr {$root_x + $fraction * ($gate_x - $root_x)}]
  set y [expr {$root_y + $fraction * ($gate_y - $root_y)}]
  insert_buffer -load_pins [get_pins "[[$load getInst] getName]/A"] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list $x $y] -buffer_name clkbuf_gates_$i -net_name clknet_gates_$i
  set repeater [[[$load getNet] getFirstOutput] getInst]
  lappend ::dmu_fixed_buffers [$repeater getName]
  set load [$repeater findITerm A]
  puts [format "Repeater %s at (%.2f, %.2f)" [$repeater getName] $x $y]
}
set ::dmu_clock_ports [list [[$block findBTerm clk] getNet] [[$block findBTerm axi_clk] getNet]]

# Place the tree buffers at their loads
set ::dmu_balance_count 0
dmu_place_tree_at_centroids $::dmu_clock_ports $::dmu_fixed_buffers 10.0
detailed_placement
estimate_parasitics -placement

# Repair clock slew to 55 ps at SS on placement parasitics, 15 ps under the
# constraints' 70 ps, for the routed wires. Most sizes are set here, ahead
# of balancing, and the repair runs again once the tree is balanced.
set ::dmu_slew_target 55.0
dmu_repair_clock_slew $::dmu_clock_ports $::dmu_slew_target $::dmu_fixed_buffers
detailed_placement
estimate_parasitics -placement
puts $summary "After the root buffer and buffer placement"
dmu_clock_summary $summary $crossing
dmu_clock_slew_summary $summary $::dmu_clock_ports

# Align the clock gates' tree with the register tree at their roots, within
# 10 ps on the mean of the three corners scaled to SS, by a delay chain in
# front of the earlier tree's root. The root buffer, the gates' repeaters
# and the slew repair move the two trees apart by tens of ps, more than the
# gate pass below can take up one buffer at a time.
set registers [dmu_arrivals clk]
set gated {}
foreach {handle pins} [dmu_gate_groups $registers] {
  foreach pin $pins {
    dict set gated $pin 1
  }
}
set free {}
foreach pin [dict keys $registers] {
  if {![dict exists $gated $pin]} {
    lappend free $pin
  }
}
set gated [dict keys $gated]
set step 0
set step_delay 0.0
unset -nocomplain last_gap
while {1} {
  set registers [dmu_pin_arrivals clk [concat $gated $free]]
  set gap [dmu_offset [dmu_mean $registers $gated] [dmu_mean $registers $free]]
  puts [format "Tree roots: gated registers %.1f ps after the others at SS, after %d buffers" $gap $step]
  if {abs($gap) < 10 || $step >= 20} break
  if {[info exists last_gap] && abs($last_gap) > abs($gap) && $step > 1} {
    set step_delay [expr {abs($last_gap - $gap) / $added}]
  }
  set added [expr {$step_delay > 0 ? max(1, int(0.75 * (abs($gap) - 5) / $step_delay)) : 1}]
  set late_root [expr {$gap > 0 ? "clkbuf_0_clk_regs" : "clkbuf_0_clk"}]
  for {set i 0} {$i < $added} {incr i} {
    set load [[ord::get_db_block] findInst $late_root]
    lassign [$load getLocation] x y
    insert_buffer -load_pins [get_pins $late_root/A] -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_align_$step -net_name clknet_align_$step
    lappend ::dmu_fixed_buffers [[[[$load findITerm A] getNet] getFirstOutput] getInst] getName]
    incr step
  }
  set last_gap $gap
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Split leaf nets whose far registers see a slow clock edge. Sign-off holds
# the clock slew to 60 ps at TT, and routing raised the worst one from 53 to
# 96 ps in run 4, so leaves are kept to 40 ps here.
set ::dmu_advanced {}
set ::dmu_trunk_names $::dmu_fixed_buffers
dmu_split_slow_leaves typical 40
estimate_parasitics -placement

# Balance each clock gate's registers against the registers behind no gate,
# within 12 ps. Each offset is the mean of the three corners' offsets, each
# scaled to SS, so that no corner is left far out.
set ::dmu_delay_cell BUFx2_ASAP7_75t_SL
set ::dmu_lift_cell BUFx4f_ASAP7_75t_SL
set ::dmu_delay_step 10.0
set ::dmu_reach 60.0
for {set round 1} {$round <= 3} {incr round} {
  set registers [dmu_arrivals clk]
  set arrivals $registers
  set gates [dmu_gate_groups $arrivals]
  foreach {handle pins} $gates {
    foreach pin $pins {
      dict unset arrivals $pin
    }
  }
  set target [dmu_mean $arrivals [dict keys $arrivals]]
  if {![dmu_balance_groups gates $gates $registers $target 12]} break
  estimate_parasitics -placement
}

# Delay the leaf nets that arrive over 20 ps before the port registers. No leaf is
# moved up the tree: in a trial that did so, the added load on the upper
# nets made their other branches late and the spread grew from 68 to 116 ps.
# The target is the port registers' mean, which sign-off measures from the
# mean of all registers: on release 1.0's placement with the root buffer the
# port registers stood 33 ps after that mean once balanced among themselves.
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [dmu_arrivals clk]
  set port_arrivals [dmu_arrivals clk [dmu_port_registers]]
  set target [dmu_mean $port_arrivals [dict keys $port_arrivals]]
  if {![dmu_balance_groups leaves [dmu_leaf_groups $arrivals] $arrivals $target 20 0]} break
  estimate_parasitics -placement
}

# Balance the port registers within 15 ps of their mean, leaving room under
# sign-off's 42.1 ps for routing. Late ones are lifted onto a buffer of their
# own, fed from within 80 um. Sign-off measures them from the mean arrival of
# all registers, the one that the port budgets count from. Balancing to that
# mean was tried on run 8's placement: the late port registers, behind clock
# gates, could not be lifted further, and the worst stood 67.2 ps from it at
# SS, against 37.1 ps with their own mean as the target, which delays the
# early ones to the late ones' level. That mean is taken once, before the
# pass, because delays raise it: with the root buffer on release 1.0's
# placement a target taken each round rose from 372 to 388 ps at SS.
set ::dmu_lift_cell BUFx4f_ASAP7_75t_SL
set ::dmu_reach 80.0
set ports [dict keys [dmu_arrivals clk [dmu_port_registers]]]
set arrivals [dmu_pin_arrivals clk $ports]
set target [dmu_mean $arrivals [dict keys $arrivals]]
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [dmu_pin_arrivals clk $ports]
  if {![dmu_balance_groups ports [dmu_net_groups $arrivals] $arrivals $target 15]} break
  estimate_parasitics -placement
}
puts "$::dmu_balance_count buffers added to balance the tree"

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
  set bank [regsub -all {[^a-z0-9]+} [$inst getName] _]
  dmu_add_buffer $bank BUFx12f_ASAP7_75t_SL $parent \
    [list [expr {$pin_x / double($dbu) + 3.0}] [expr {$pin_y / double($dbu)}]] [list $pin]
  puts [format "Connect %s/clk through clkbuf_%s to %s" [$inst getName] $bank [$parent getName]]
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that port budgets count from the balanced
# tree
read_sdc $::env(DMU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the axi_clk tree at its root until its crossing registers are
# clocked with those of clk, within 15 ps on the mean of the three corners
# scaled to SS. At SS alone, run 4 left them 23 ps apart at FF.
set arrivals [dmu_arrivals clk $crossing]
set clk_crossing [dict keys $arrivals]
set clk_mean [dmu_mean $arrivals $clk_crossing]
set axi_crossing [dict keys [dmu_arrivals axi_clk $crossing]]
set axi_net [[[$block findBTerm axi_clk] getNet] getName]
set axi_pin [lindex [[$block findBTerm axi_clk] getBPins] 0]
set axi_x [expr {[[$axi_pin getBBox] xMax] / double($dbu) + 3.0}]
set axi_y [expr {[[$axi_pin getBBox] yMin] / double($dbu)}]
set step 0
set step_delay 0.0
while {1} {
  set arrivals [dmu_pin_arrivals axi_clk $axi_crossing]
  set gap [expr {-[dmu_offset [dmu_mean $arrivals $axi_crossing] $clk_mean]}]
  puts [format "Crossing registers: clk %.1f ps at SS, axi_clk %.1f ps, gap %.1f ps after %d buffers" \
    [dict get $clk_mean slow] [dict get [dmu_mean $arrivals $axi_crossing] slow] $gap $step]
  if {$gap < 15 || $step >= 40} break

  # Add three quarters of the buffers that the last step's delay calls for,
  # one at a time for the first two. The first buffer drives the whole tree
  # and each later one only the buffer before it, so the first step's delay
  # is no guide: a full step from it once overshot by 114 ps.
  if {[info exists last_gap] && $last_gap > $gap && $step > 1} {
    set step_delay [expr {($last_gap - $gap) / $added}]
  }
  set added [expr {$step_delay > 0 ? max(1, int(0.75 * ($gap - 5) / $step_delay)) : 1}]
  for {set i 0} {$i < $added} {incr i} {
    insert_buffer -net $axi_net -buffer_cell BUFx4f_ASAP7_75t_SL -location [list $axi_x $axi_y] \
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

# Remove the buffers that drive nothing, again until none is left, since
# one may have fed only another. Balancing moves registers off delay buffers
# that it placed in an earlier round, and run 6's tree kept 43 buffers with
# no load, 35 of them BUFx2 delay buffers.
set unloaded 0
while {1} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  incr unloaded $removed
  if {!$removed} break
}
puts "Removed $unloaded buffers that drive nothing"
estimate_parasitics -placement

# Useful skew. Delay the clock of registers that still miss setup after
# repair by more than a limit where their own outgoing paths and the hold check at their input
# have room for it. In run 8 the blue lane's voltage-to-code sum registers
# missed setup by 25.9 ps after the routed ECO's Vt swaps, every cell of the
# path SLVT, with the capture clock 77.5 ps ahead of the launch clock. Port
# registers keep their place, since sign-off holds their skew. Each delay
# buffer counts as 17 ps at SS, a BUFx2's delay on a short net.
proc dmu_useful_skew {limit step max_registers} {
  set ports {}
  foreach name [dmu_port_registers] {
    dict set ports $name 1
  }
  set groups {}
  set registers 0
  # Take the endpoints' names and slacks first: each further path search
  # frees the path ends of the one before
  set ends {}
  foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count $max_registers \
      -endpoint_path_count 1 -slack_max [expr {-$limit}] -sort_by_slack] {
    if {[[$path pin] is_top_level_port]} continue
    lappend ends [list [get_full_name [$path pin]] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin_name slack
    set pin [get_pins $pin_name]
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[dict exists $ports $name]} continue
    set cell [get_property $inst ref_name]
    if {![string match *DFF* $cell] && ![string match SDF* $cell]} continue
    set clock_pin [$inst find_pin CLK]
    if {$clock_pin eq ""} continue
    set out [lindex [find_timing_paths -from $inst -scenes slow -path_delay max -sort_by_slack] 0]
    set out_slack [expr {$out eq "" ? 1e6 : [get_property $out slack]}]
    set hold [lindex [find_timing_paths -to $pin -scenes fast -path_delay min -sort_by_slack] 0]
    set hold_slack [expr {$hold eq "" ? 1e6 : [get_property $hold slack]}]
    set delay [expr {min(-$slack + 5.0, $out_slack - 10.0, $hold_slack - 5.0)}]
    set count [expr {int($delay / $step)}]
    puts [format "Useful skew at %s: setup %.1f ps, outgoing %.1f ps, hold %.1f ps at FF: %d buffers" \
      $name $slack $out_slack $hold_slack $count]
    if {$count < 1} continue
    dict lappend groups [list [get_full_name [$clock_pin net]] $count] $clock_pin
    incr registers
  }
  dict for {key pins} $groups {
    set count [lindex $key 1]
    set location [dmu_pin_location [lindex $pins 0]]
    for {set i 0} {$i < $count} {incr i} {
      incr ::dmu_balance_count
      set cell [expr {$i == $count - 1 && [llength $pins] > 4 ? $::dmu_lift_cell : $::dmu_delay_cell}]
      insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
        -buffer_name clkbuf_skew_$::dmu_balance_count -net_name clknet_skew_$::dmu_balance_count
    }
  }
  puts "Useful skew: $registers registers delayed in [dict size $groups] groups"
  return $registers
}
# Repair clock slew again
dmu_repair_clock_slew $::dmu_clock_ports $::dmu_slew_target $::dmu_fixed_buffers
detailed_placement
estimate_parasitics -placement

# Record both trees
puts $summary "After balancing"
dmu_clock_summary $summary $crossing
dmu_clock_slew_summary $summary $::dmu_clock_ports
report_clock_skew -setup -scenes slow -digits 1 > $::env(REPORTS_DIR)/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/cts_skew.rpt
puts $summary "Before repair"
dmu_timing_summary $summary

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Give registers that repair left short of setup useful skew, then repair
# again for the checks that it changed. Splitting every clock net with a
# slow load pin here, at all levels of the tree, was tried on run 8's
# placement and widened the register spread at SS from 94.3 to 228.5 ps:
# each copy of an upper buffer hung at the end of a long wire.
if {[dmu_useful_skew 10.0 17.0 200]} {
  detailed_placement
  dmu_repair_clock_slew $::dmu_clock_ports $::dmu_slew_target $::dmu_fixed_buffers
  detailed_placement
  estimate_parasitics -placement
  puts $summary "After useful skew"
  dmu_clock_summary $summary $crossing
  dmu_timing_summary $summary
  repair_timing_helper
  detailed_placement
}
check_placement -verbose
global_connect
estimate_parasitics -placement
puts $summary "After repair"
dmu_timing_summary $summary
dmu_clock_slew_summary $summary $::dmu_clock_ports
close $summary
