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

# Cut each domain into bands of equal count from south to north, one band a
# chain, and order each band in a U
set chains {}
foreach clock [lsort -unique $::dmu_chain_clocks] {
  set count [llength [lsearch -all $::dmu_chain_clocks $clock]]
  if {![dict exists $domains $clock]} {
    error "no scan flop on $clock"
  }
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {list $inst [lindex [center $inst] 1]}]]
  set flops [lmap entry $flops {lindex $entry 0}]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    dict lappend chains $clock [band_order [lrange $flops $first $last]]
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
