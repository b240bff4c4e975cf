# Spare cell report

source $::env(DMU_FLOW_DIR)/spare_names.tcl

set database $::env(SPARE_DB)
set report_file $::env(SPARE_REPORT)
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the spares by group
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dmu_is_spare $name]} continue
  set found 0
  foreach {role master} $::dmu_spare_members {
    if {[string match *_$role $name]} {
      dict set groups [string range $name 0 end-[expr {[string length $role] + 1}]] $role $inst
      set found 1
      break
    }
  }
  if {!$found} {
    error "$name is named as a spare but has no spare role"
  }
}
if {![dict size $groups]} {
  error "no spare cells in $database"
}
puts "Checking [dict size $groups] spare groups"

# Return the problems of one spare cell: its master, dont_touch, its supply
# pins, its inputs (the flops' clock pins too) on the group's low net, and
# open outputs
proc spare_problems {group role inst master_name} {
  set problems {}
  set master [[$inst getMaster] getName]
  if {$master ne $master_name} {
    lappend problems "[$inst getName] is $master, not $master_name"
  }
  if {![$inst isDoNotTouch]} {
    lappend problems "[$inst getName] is not dont_touch"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set pin "[$inst getName]/[$mterm getName]"
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend problems "$pin is off its supply net"
      }
    } elseif {[$mterm getIoType] eq "INPUT" || $role eq "tie_low"} {
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
        lappend problems "$pin is not on ${group}_low"
      }
    } elseif {$net ne "NULL"} {
      lappend problems "$pin drives [$net getName]"
    }
  }
  return $problems
}

# Check every group: all its members, its low net dont_touch and loaded by
# the group alone
set problems {}
dict for {group members} $groups {
  foreach {role master_name} $::dmu_spare_members {
    if {![dict exists $members $role]} {
      lappend problems "${group}_$role is missing"
      continue
    }
    lappend problems {*}[spare_problems $group $role [dict get $members $role] $master_name]
  }
  set low [$block findNet ${group}_low]
  if {$low eq "NULL"} {
    lappend problems "${group}_low is missing"
  } else {
    if {![$low isDoNotTouch]} {
      lappend problems "${group}_low is not dont_touch"
    }
    foreach iterm [$low getITerms] {
      if {![string match ${group}_* [[$iterm getInst] getName]]} {
        lappend problems "${group}_low reaches [[$iterm getInst] getName]"
      }
    }
    if {[llength [$low getBTerms]]} {
      lappend problems "${group}_low reaches a port"
    }
  }
}

# Compare the cells with an earlier report, name and master
if {[info exists ::env(SPARE_EXPECT)] && $::env(SPARE_EXPECT) ne ""} {
  set channel [open $::env(SPARE_EXPECT)]
  set expected {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(spare_\S+)\s+(\S+)} $line -> name master]} {
      dict set expected $name $master
    }
  }
  close $channel
  set found 0
  dict for {name master} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name of [file tail $::env(SPARE_EXPECT)] is missing"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is [[$inst getMaster] getName], [file tail $::env(SPARE_EXPECT)] has $master"
    }
    incr found
  }
  puts "Compared $found spare cells with [file tail $::env(SPARE_EXPECT)]"
}

# Write the report: the share, the groups by region, each cell with its
# master and place
lassign [dmu_spare_counts $block] spares others
set lines {}
lappend lines "Spare cells of dmu, written by scripts/spare_report.tcl (make spare-report) from [file tail $database]"
lappend lines ""
lappend lines [format "Groups %d, spare cells %d, cells without spares %d, cells with spares %d" [dict size $groups] \
  $spares $others [expr {$spares + $others}]]
lappend lines [format "Share %.2f%% of the cells without spares" [expr {100.0 * $spares / $others}]]
set mix {}
foreach {role master} $::dmu_spare_members {
  dict incr mix $master
}
lappend lines "Group mix: [join [lmap {master count} $mix {format "%d %s" $count $master}] {, }]"
lappend lines "Inputs on the group's TIELO net (spare_REGION_N_low), flop clock pins too, outputs open"
set region_x {}
set region_count {}
dict for {group members} $groups {
  regexp {^spare_(.*)_\d+$} $group -> region
  dict incr region_count $region
  dict lappend region_x $region [lindex [[lindex [dict values $members] 0] getLocation] 0]
}
set order [lsort -integer -index 1 [lmap {region xs} $region_x {list $region [tcl::mathfunc::min {*}$xs]}]]
set counts [lmap entry $order {format "%s %d" [lindex $entry 0] [dict get $region_count [lindex $entry 0]]}]
lappend lines "Groups by region, west to east: [join $counts {, }]"
lappend lines ""
lappend lines "Cells by group, with the lower left corner in um"
foreach group [lsort -dictionary [dict keys $groups]] {
  lappend lines $group
  foreach {role master} $::dmu_spare_members {
    if {![dict exists $groups $group $role]} continue
    set inst [dict get $groups $group $role]
    lassign [$inst getLocation] x y
    lappend lines [format "  %-34s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 7] \n]
puts "Spare report written to $report_file"

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "FAIL  $problem"
  }
  puts "Spare check: [llength $problems] problems"
  exit 1
}
puts "Spare check: [dict size $groups] groups complete, supplied, tied and dont_touch"
