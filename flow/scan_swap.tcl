# Scan flop swap

source [file join [file dirname [info script]] names.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Sort the sequential cells. Only DFFHQN has a scan twin (SDFH, same
# polarity on D and QN), so any other flop or latch stops the flow.
set flops {}
set gates {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
    continue
  }
  if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} continue
  if {[string match $::dmu_sync_pattern [$inst getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_[LRS]+$} $master]} {
    error "[$inst getName] is a $master, which has no scan twin here"
  }
  lappend flops $inst
}
if {!$kept} {
  error "no synchronizer flop matches $::dmu_sync_pattern"
}

# Check that every clock gate's test enable is on scan_en
foreach gate $gates {
  set net [[$gate findITerm SE] getNet]
  if {$net ne $scan_enable} {
    error "clock gate [$gate getName] has its SE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not on scan_en"
  }
}

# Replace each flop by a scan flop of the same drive and Vt under the same
# name. The swap keeps D, CLK and QN, puts SE on scan_en and leaves SI for
# the stitch after global placement.
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $master]]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
}
puts "Scan swap: [llength $flops] flops to SDFH, $kept synchronizer flops kept, [llength $gates] clock gates on scan_en"
