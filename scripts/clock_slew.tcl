# Clock tree slew check

foreach name {CLOCK_SLEW_DB CLOCK_SLEW_CORNER CLOCK_SLEW_MODE CLOCK_SLEW_SPEF CLOCK_SLEW_REPORT} {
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

# Read the mode's constraints and their clock-path limit
set mode $::env(CLOCK_SLEW_MODE)
set sdc [file join $::env(DMU_FLOW_DIR) dmu_$mode.sdc]
if {![file readable $sdc]} {
  error "mode $mode has no constraints $sdc"
}
set handle [open $sdc]
set text [read $handle]
close $handle
set limits [regexp -all -inline -line {^set_max_transition\s+-clock_path\s+(\S+)\s+\[all_clocks\]\s*$} $text]
if {[llength $limits] != 2 || ![string is double -strict [lindex $limits 1]]} {
  error "$sdc sets no single set_max_transition -clock_path on all clocks"
}
set limit [lindex $limits 1]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Mode $mode at $corner: clock-path limit $limit ps"

# Sort the clock pins by the cell that they belong to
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

# Walk each clock from its port through buffers, inverters and clock gates,
# so that a tree net is found whatever its signal type
set block [ord::get_db_block]
set rows {}
set nets 0
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock [get_name $clock] has no port net"
    }
    lappend pending [$bterm getNet]
  }
}
if {![llength $pending]} {
  error "no clock in $sdc"
}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  incr nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set class [pin_class $master]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at $name: $slew"
    }
    lappend rows [list $class $slew $name [$master getName]]
    set output ""
    if {$class eq "tree"} {
      set output [$inst findITerm Y]
    } elseif {$class eq "gate"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
    } elseif {$class eq "other"} {
      error "clock pin $name is on a [$master getName], which the check cannot follow"
    }
    if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}
if {!$nets || ![llength $rows]} {
  error "no clock pin in $::env(CLOCK_SLEW_DB)"
}

set out [open $::env(CLOCK_SLEW_REPORT) w]
puts $out "# Clock tree slew in mode $mode at $corner (ps), from scripts/clock_slew.tcl"
puts $out "# limit $limit ps, set_max_transition -clock_path of $sdc"
puts $out "# database $::env(CLOCK_SLEW_DB)"
puts $out "# parasitics $::env(CLOCK_SLEW_SPEF)"
puts $out "# $nets clock nets, [llength $rows] input pins"
puts $out [format "%-9s %6s %9s %8s" class pins worst_ps over]
set failed 0
foreach class {register sram gate tree other} {
  set pins [lsearch -all -inline -index 0 $rows $class]
  if {![llength $pins]} {
    continue
  }
  set sorted [lsort -real -decreasing -index 1 $pins]
  set over 0
  foreach row $sorted {
    if {[lindex $row 1] > $limit} {
      incr over
    }
  }
  puts $out [format "%-9s %6d %9.1f %8d" $class [llength $pins] [lindex $sorted 0 1] $over]
  incr failed $over
}
puts $out "# [expr {$failed ? "FAIL: $failed pins over $limit ps" : "PASS: every clock pin within $limit ps"}]"
puts $out "# Worst 20 pins"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
  lassign $row class slew name master
  puts $out [format "%9.1f  %-9s %s (%s)" $slew $class $name $master]
}
close $out
puts "Wrote $::env(CLOCK_SLEW_REPORT)"
if {$failed} {
  puts "Clock slew in mode $mode at $corner: FAIL, $failed pins over $limit ps"
  exit 1
}
puts "Clock slew in mode $mode at $corner: PASS, [llength $rows] pins within $limit ps"
