# Scan chain stitch

source [file join [file dirname [info script]] names.tcl]

set block [ord::get_db_block]

# Find the clock port behind a clock pin, through buffers and clock gates.
# An inverter stops the stitch, because its flops would need a lockup latch.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set master [[$driver getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set next [[$driver getInst] findITerm CLK]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set next [[$driver getInst] findITerm A]
      } else {
        error "clock of [[$iterm getInst] getName] passes through [[$driver getInst] getName] ([$master getName])"
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  error "clock pin of [[$iterm getInst] getName] reaches no port"
}

# Return the instance center as {x y}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a U: east along the lower half of the band, back west along
# the upper half, so that both ends of the chain lie near the west pins
proc band_order {flops} {
  set by_y [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[center $inst]}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# Net that a port's loads should join: the output of the port buffer that
# the flow put on it. The flow buffers only ports that have loads, so a scan
# input without one gets its buffer here, at its pin.
proc input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength [$net getITerms]]} {
    error "$port has loads but no port buffer"
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Buffer $port with ${name}_buffer"
  return $buffered
}

# Drive an output port from the end of a chain. The port is held low by a
# tie cell, directly or through a port buffer: give the buffer the chain's
# end, or put a new buffer in the tie's place, and remove the tie.
proc drive_output {port net last} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "$port has [llength $drivers] drivers"
  }
  set driver [[lindex $drivers 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
    set rest [$tie_net getITerms]
    if {[llength $rest] == 1 && [string match TIE* [[[[lindex $rest 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $rest 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  } elseif {[string match TIE* $master] && [llength [$port_net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] [string map {[ _ ] {}} $port]_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    error "$port is driven by [$driver getName] ($master), not by a tie or a buffer"
  }
}

# Collect the scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
  puts "Scan flops on $clock: [llength $flops]"
}

# Group a domain's flops by clock net. The flops behind one clock gate form
# one group, and every flop on the domain's largest net, its root, is a group
# of its own. Run 5 stitched by place alone, and 3,447 hold buffers stood on
# the 3,497 hops between flops of different gates, against 989 on the 6,971
# hops within one gate or the root.
proc clock_groups {flops} {
  set by_net [dict create]
  foreach inst $flops {
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set root ""
  set largest 0
  dict for {net members} $by_net {
    if {[llength $members] > $largest} {
      set root $net
      set largest [llength $members]
    }
  }
  set groups {}
  dict for {net members} $by_net {
    if {$net eq $root} {
      foreach inst $members { lappend groups [list $inst] }
    } else {
      lappend groups $members
    }
  }
  return $groups
}

# Return the center of a group as {x y}
proc group_center {group} {
  set x 0.0
  set y 0.0
  foreach inst $group {
    lassign [center $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $group]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Order groups in a U by their centers, as band_order does for flops, and
# each gated group in a U of its own, so that a chain enters and leaves a
# gate's flops once
proc group_order {groups} {
  set entries [lmap group $groups {list $group {*}[group_center $group] [llength $group]}]
  set by_y [lsort -integer -index 2 $entries]
  set total 0
  foreach entry $by_y { incr total [lindex $entry 3] }
  set lower {}
  set upper {}
  set seen 0
  foreach entry $by_y {
    if {2 * $seen + [lindex $entry 3] <= $total} {
      lappend lower $entry
    } else {
      lappend upper $entry
    }
    incr seen [lindex $entry 3]
  }
  set order {}
  foreach entry [concat [lsort -integer -index 1 $lower] [lsort -integer -decreasing -index 1 $upper]] {
    set group [lindex $entry 0]
    if {[llength $group] == 1} {
      lappend order {*}$group
    } else {
      lappend order {*}[band_order $group]
    }
  }
  return $order
}

# Cut each domain into bands of about equal count from south to north, one
# band a chain, with each gated group whole in the band of its center, and
# order each band in a U
set chains {}
foreach clock [lsort -unique $::dmu_chain_clocks] {
  set count [llength [lsearch -all $::dmu_chain_clocks $clock]]
  if {![dict exists $domains $clock]} {
    error "no scan flop on $clock"
  }
  set groups [clock_groups [dict get $domains $clock]]
  set groups [lsort -integer -index 1 [lmap group $groups {list $group [lindex [group_center $group] 1]}]]
  set total [llength [dict get $domains $clock]]
  set bands [lrepeat $count {}]
  set seen 0
  foreach entry $groups {
    set group [lindex $entry 0]
    set band [expr {min($count - 1, (2 * $seen + [llength $group]) * $count / (2 * $total))}]
    lset bands $band [concat [lindex $bands $band] [list $group]]
    incr seen [llength $group]
  }
  foreach band $bands {
    dict lappend chains $clock [group_order $band]
  }
  dict unset domains $clock
}
if {[dict size $domains]} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}

# Stitch scan_in[i] through its chain to scan_out[i]; SDFH has only QN, so
# every stage inverts
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain position instance clock (QN feeds the next SI, so each stage inverts)"
set index 0
foreach clock $::dmu_chain_clocks {
  set chain [lindex [dict get $chains $clock] 0]
  dict set chains $clock [lrange [dict get $chains $clock] 1 end]
  set previous [input_net "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
    puts $order "$index $position [$inst getName] $clock"
    incr position
  }
  drive_output "scan_out\[$index\]" $previous $inst
  puts "Chain $index on $clock: $position flops"
  incr index
}
close $order
