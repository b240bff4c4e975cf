# Leakage at TT by Vt flavor

source $::env(DMU_FLOW_DIR)/spare_names.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set report_file [expr {[info exists ::env(LEAKAGE_REPORT)] ? $::env(LEAKAGE_REPORT) : "$::env(REPORTS_DIR)/leakage_tt.txt"}]

# Read the TT views of the flow's cell families and the SRAM view.
# The platform builds TC_NLDM_LIB_FILES from the same templates and Vt list
# as the slow and fast corners' files, with TT in place of SS or FF.
if {![info exists ::env(TC_NLDM_LIB_FILES)] || ![llength $::env(TC_NLDM_LIB_FILES)]} {
  error "TC_NLDM_LIB_FILES is not set, so there are no TT libraries"
}
set cell_libraries $::env(TC_NLDM_LIB_FILES)
set sram_libraries $::env(ADDITIONAL_LIBS)
foreach file $cell_libraries {
  if {![string match *_TT_* [file tail $file]]} {
    error "$file is not a TT library"
  }
}
foreach file [concat $cell_libraries $sram_libraries] {
  puts "Reading [file tail $file]"
  read_liberty $file
}

puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Sum each instance's leakage by flavor. Tap, filler and decap cells have no
# Liberty view, so they are counted apart and add nothing.
set flavors {L LVT R RVT SL SLVT SRAM SRAM}
set count {}
set leakage {}
set spares 0
set spare_leakage 0.0
set physical 0
set missing {}
set instances [get_cells *]
if {[llength $instances] != [llength [$block getInsts]]} {
  error "[llength $instances] timing instances for [llength [$block getInsts]] placed ones"
}
puts "Summing leakage of [llength $instances] instances"
foreach inst $instances {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set group macro
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  } elseif {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> suffix]} {
    set group [dict get $flavors $suffix]
  } else {
    error "no Vt flavor in the name of $name"
  }
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr missing $name
    continue
  }
  dict incr count $group
  set power [lindex [sta::instance_power $inst $scene] 2]
  dict set leakage $group [expr {([dict exists $leakage $group] ? [dict get $leakage $group] : 0.0) + $power * 1e6}]
  if {[dmu_is_spare [get_full_name $inst]]} {
    incr spares
    set spare_leakage [expr {$spare_leakage + $power * 1e6}]
  }
}
if {[dict size $missing]} {
  error "no TT Liberty view for [join [lrange [dict keys $missing] 0 4] {, }]"
}
if {![dict exists $count macro]} {
  dict set count macro 0
  dict set leakage macro 0.0
}

# Write the report
set cells 0
set cell_leakage 0.0
foreach flavor {LVT RVT SLVT SRAM} {
  if {[dict exists $count $flavor]} {
    incr cells [dict get $count $flavor]
    set cell_leakage [expr {$cell_leakage + [dict get $leakage $flavor]}]
  }
}
if {!$cells} {
  error "no standard cells with a leakage figure"
}
set total [expr {$cell_leakage + [dict get $leakage macro]}]
set lines {}
lappend lines "Leakage at TT (0.70 V, 25 C)"
lappend lines "Database: $database"
lappend lines "Libraries: [llength $cell_libraries] TT NLDM files of the flow's cell families, and [join [lmap file $sram_libraries {file tail $file}] {, }]"
lappend lines ""
lappend lines [format "%-12s %8s %14s %10s %10s" Flavor Cells "Leakage (uW)" "Of cells" "Of total"]
foreach flavor {LVT RVT SLVT SRAM} {
  if {![dict exists $count $flavor]} continue
  set value [dict get $leakage $flavor]
  lappend lines [format "%-12s %8d %14.3f %9.2f%% %9.2f%%" $flavor [dict get $count $flavor] $value \
    [expr {100.0 * $value / $cell_leakage}] [expr {100.0 * $value / $total}]]
}
lappend lines [format "%-12s %8d %14.3f %9.2f%% %9.2f%%" "All cells" $cells $cell_leakage 100.0 [expr {100.0 * $cell_leakage / $total}]]
lappend lines [format "%-12s %8d %14.3f %9.2f%% %9.2f%%" "Spare cells" $spares $spare_leakage \
  [expr {100.0 * $spare_leakage / $cell_leakage}] [expr {100.0 * $spare_leakage / $total}]]
lappend lines [format "%-12s %8d %14.3f %9.2f%% %9.2f%%" "No spares" [expr {$cells - $spares}] \
  [expr {$cell_leakage - $spare_leakage}] [expr {100.0 * ($cell_leakage - $spare_leakage) / $cell_leakage}] \
  [expr {100.0 * ($cell_leakage - $spare_leakage) / $total}]]
lappend lines [format "%-12s %8d %14.3f %10s %9.2f%%" "SRAM macros" [dict get $count macro] [dict get $leakage macro] "" \
  [expr {100.0 * [dict get $leakage macro] / $total}]]
lappend lines [format "%-12s %8s %14.3f" Total "" $total]
lappend lines ""
lappend lines "The SRAM figure is an estimate. The macro's only view is the generic fakeram7_256x256 model,"
lappend lines "with one fixed leakage value at 0.7 V and 25 C, not a characterized TT figure."
lappend lines "The spare cells, all RVT, are counted with the cells above, and \"No spares\" is the cells without them."
lappend lines "$physical tap, filler and decap cells have no Liberty view and are not counted."
lappend lines "State-dependent leakage uses OpenSTA's default pin probabilities, with no SDC or activity file read."

set text [join $lines "\n"]
file mkdir [file dirname $report_file]
set output [open $report_file w]
puts $output $text
close $output
puts $text
puts "Leakage report written to $report_file"
