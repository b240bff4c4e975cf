# Slew at every input pin of the clock trees at one corner: tree buffers and
# inverters, clock gates, SRAM clock pins and register clock pins
#
# This is a report, not a check. The constraints set no slew limit on clock
# paths (no set_max_transition -clock_path), so no limit applies to the tree
# cells' inputs beyond the flow's 260 ps and the library's 320 ps. Sign-off
# judges the registers' clock pins at TT. The report gives the worst pins of
# each class against 60 ps, so that the tree's own inputs are seen too.
#
# Inputs: CLOCK_SLEW_DB (a routed database), CLOCK_SLEW_CORNER (SS, TT or
# FF), CLOCK_SLEW_SPEF (the extracted parasitics of that corner) and
# CLOCK_SLEW_REPORT (the report file). One corner is loaded in a session.

foreach name {CLOCK_SLEW_DB CLOCK_SLEW_CORNER CLOCK_SLEW_SPEF CLOCK_SLEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CLOCK_SLEW_CORNER)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "corner $corner is not SS, TT or FF"
}
set variable [dict get $libraries $corner]
if {![info exists ::env($variable)] || ![llength $::env($variable)]} {
  error "$variable is not set, so there are no $corner libraries"
}
foreach file [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
  if {![string match fakeram* [file tail $file]] && ![string match *_${corner}_* [file tail $file]]} {
    error "$file is not a $corner library"
  }
  read_liberty $file
}
foreach name {CLOCK_SLEW_DB CLOCK_SLEW_SPEF} {
  if {![file readable $::env($name)]} {
    error "$::env($name) cannot be read"
  }
}
read_db $::env(CLOCK_SLEW_DB)
set divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SLEW_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(CLOCK_SLEW_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(DMU_FLOW_DIR)/dmu_func.sdc
set_propagated_clock [all_clocks]

# Sort the sinks of each clock net by the cell that they belong to
proc pin_class {master} {
  if {[$master isBlock]} {
    return sram
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(BUF|HB|CKINV|INV)} $name]} {
    return tree
  }
  if {[regexp {^(SDF|DFF|DH|DL)} $name]} {
    return register
  }
  return other
}

set block [ord::get_db_block]
set rows {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at $name: $slew"
    }
    lappend rows [list [pin_class [$inst getMaster]] $slew $name [[$inst getMaster] getName]]
  }
}
if {!$nets || ![llength $rows]} {
  error "no clock net in $::env(CLOCK_SLEW_DB)"
}

set out [open $::env(CLOCK_SLEW_REPORT) w]
puts $out "# Clock tree input slew at $corner (ps), from scripts/clock_slew.tcl"
puts $out "# database $::env(CLOCK_SLEW_DB)"
puts $out "# parasitics $::env(CLOCK_SLEW_SPEF)"
puts $out "# $nets clock nets, [llength $rows] input pins"
puts $out [format "%-9s %6s %9s %8s" class pins worst_ps over_60]
foreach class {register sram gate tree other} {
  set pins [lsearch -all -inline -index 0 $rows $class]
  if {![llength $pins]} {
    continue
  }
  set sorted [lsort -real -decreasing -index 1 $pins]
  set over 0
  foreach row $sorted {
    if {[lindex $row 1] > 60.0} {
      incr over
    }
  }
  puts $out [format "%-9s %6d %9.1f %8d" $class [llength $pins] [lindex $sorted 0 1] $over]
}
puts $out "# Worst 20 pins"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
  lassign $row class slew name master
  puts $out [format "%9.1f  %-9s %s (%s)" $slew $class $name $master]
}
close $out
puts "Wrote $::env(CLOCK_SLEW_REPORT)"
