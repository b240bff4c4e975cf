# Clock tree preparation

source [file join $::env(DMU_FLOW_DIR) names.tcl]

# Estimate clock wires on M5, where the trunk runs
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off clk. The tree builder would give them a tree
# of their own, clocked well before the registers, so they are joined to the
# register tree once it is built.
set ::dmu_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::dmu_sram_master} continue
  set pin [$inst findITerm clk]
  lappend ::dmu_sram_clock_pins $pin
  puts "Disconnect [$inst getName]/clk from [[$pin getNet] getName]"
  $pin disconnect
}
