# SRAM columns

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set layout [dmu_layout $block]
set dbu [dict get $layout dbu]
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1
set halo [expr {round(2.0 * $dbu)}]

# Check that the columns fit under the core's north edge
set column_top [dict get $layout column_top]
if {$column_top + $halo > $core_y1} {
  error "SRAM columns reach [expr {($column_top + $halo - $core_y0) / double($dbu)}] um, the core is only [expr {($core_y1 - $core_y0) / double($dbu)}] um tall"
}
puts "Core [expr {($core_x1 - $core_x0) / double($dbu)}] x [expr {($core_y1 - $core_y0) / double($dbu)}] um"

# Place each column, bank 0 turned R180 at the bottom and bank 1 in MY above,
# so that both banks have their pins on the east side
foreach color $::dmu_colors {
  set x [expr {[dict get $layout column $color] / double($dbu)}]
  foreach bank {0 1} orient {R180 MY} y [list [dict get $layout bank0_y] [dict get $layout bank1_y]] {
    set inst [dmu_bank $block $color $bank]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y / double($dbu)}]] -orientation $orient -exact
    puts [format "%-6s bank %d  %-40s %4s at (%.3f, %.3f)" $color $bank [$inst getName] $orient $x [expr {$y / double($dbu)}]]
  }
}

# Keep cells out of the gap between the banks
foreach color $::dmu_colors {
  set x [dict get $layout column $color]
  set blockage [odb::dbBlockage_create $block $x [expr {$core_y0 + [dict get $layout bank_height]}] \
    [expr {$x + [dict get $layout column_width]}] [dict get $layout bank1_y]]
  puts "$color gap blockage [[$blockage getBBox] yMin] .. [[$blockage getBBox] yMax]"
}

# Halo of 2 um around every SRAM, the same as the row cut for the taps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::dmu_sram_master} continue
  odb::dbBox_create $inst $halo $halo $halo $halo
}
