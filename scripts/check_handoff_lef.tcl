# Abstract check against the database

set failures 0

# Print one check's outcome and count a miss
proc report {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    puts [format "FAIL  %-16s %s" $name $detail]
    incr failures
  }
}

# Run a check body; an error in it counts as a miss
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report 0 $name "could not check: $message"
  }
}

# Print at most a few names of a list
proc some {names} {
  set shown [join [lrange $names 0 4] ", "]
  return [expr {[llength $names] > 5 ? "$shown and [expr {[llength $names] - 5}] more" : $shown}]
}

set database $::env(HANDOFF_DB)
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : [file join $::env(HANDOFF_DIR) dmu.lef]}]
puts "Checking $lef against $database"
if {[catch {read_db $database} message] || [catch {read_lef $lef} message]} {
  report 0 read $message
  puts "Abstract check: $failures failed"
  exit 1
}
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set master [$db findMaster dmu]
if {$master eq "NULL"} {
  report 0 read "$lef has no macro dmu"
  puts "Abstract check: $failures failed"
  exit 1
}

# Return a pin's shapes as sorted {layer xmin ymin xmax ymax} in database
# units, from the die's lower left corner
proc port_shapes {bterm} {
  global die
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  return [lsort $shapes]
}

proc abstract_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Size
check size {
  set width [$die dx]
  set height [$die dy]
  report [expr {[$master getWidth] == $width && [$master getHeight] == $height}] size \
    [format "abstract %.3f x %.3f um, die %.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] \
      [expr {[$master getHeight] / 1000.0}] [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
}

# Pin names, both ways
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
check names {
  set missing {}
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  report [expr {![llength $missing]}] "names missing" "[llength $missing] of [dict size $ports] ports have no pin [some $missing]"
  report [expr {![llength $extra]}] "names extra" "[llength $extra] of [dict size $pins] pins are no port [some $extra]"
}

# Directions, use, and the layer and place of every shape
set wrong_direction {}
set wrong_use {}
set wrong_shape {}
set layers {}
dict for {name bterm} $ports {
  if {![dict exists $pins $name]} continue
  set mterm [dict get $pins $name]
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend wrong_direction "$name [$mterm getIoType] for [$bterm getIoType]"
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    lappend wrong_use "$name [$mterm getSigType] for [$bterm getSigType]"
  }
  set expected [port_shapes $bterm]
  set found [abstract_shapes $mterm]
  if {$expected ne $found} {
    lappend wrong_shape "$name [lindex $found 0] for [lindex $expected 0]"
  }
  foreach shape $found {
    dict lappend layers [lindex $shape 0] $name
  }
}
check directions {
  report [expr {![llength $wrong_direction]}] directions "[llength $wrong_direction] pins differ [some $wrong_direction]"
}
check use {
  report [expr {![llength $wrong_use]}] use "[llength $wrong_use] pins differ [some $wrong_use]"
}
check shapes {
  report [expr {![llength $wrong_shape]}] shapes "[llength $wrong_shape] pins differ in layer or place [some $wrong_shape]"
  foreach layer [lsort [dict keys $layers]] {
    puts [format "      %-4s %4d pins" $layer [llength [lsort -unique [dict get $layers $layer]]]]
  }
}

# Supply pins on M9
check supplies {
  foreach name {VDD VSS} {
    if {![dict exists $pins $name]} {
      report 0 supplies "no $name pin"
      continue
    }
    set shapes [abstract_shapes [dict get $pins $name]]
    set off {}
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M9"} {
        lappend off $shape
      }
    }
    report [expr {[llength $shapes] && ![llength $off]}] supplies "$name [llength $shapes] shapes, [llength $off] off M9"
  }
}

# Obstructions: every routing layer up to the highest pin layer blocked
# over the outline
check obstructions {
  set top 0
  foreach shape [concat {*}[lmap mterm [$master getMTerms] {abstract_shapes $mterm}]] {
    set top [expr {max($top, [[[$db getTech] findLayer [lindex $shape 0]] getRoutingLevel])}]
  }
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
      dict set blocked [$layer getName] 1
    }
  }
  set open {}
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top && ![dict exists $blocked [$layer getName]]} {
      lappend open [$layer getName]
    }
  }
  report [expr {![llength $open]}] obstructions \
    "[dict size $blocked] routing layers blocked over the outline ([join [dict keys $blocked] " "]), [llength $open] open below the highest pin layer [some $open]"
}

if {$failures} {
  puts "Abstract check: $failures failed"
  exit 1
}
puts "Abstract check: all passed"
