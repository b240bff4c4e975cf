# DMU spare cell names

# Members of one spare group, by role and master. The library has no 2:1
# multiplexer: OAI21(A1 = not A, A2 = S, B = NAND2(B, S)) gives S ? B : A
# from an inverter, a NAND2 and the OAI21.
set ::dmu_spare_members {
  inverter_1 INVx2_ASAP7_75t_R
  inverter_2 INVx2_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nand2_2 NAND2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  nor2_2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  buffer_1 BUFx2_ASAP7_75t_R
  buffer_2 BUFx4_ASAP7_75t_R
  flop_1 DFFHQNx1_ASAP7_75t_R
  flop_2 DFFHQNx1_ASAP7_75t_R
  tie_low TIELOx1_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R
}

# Instances are spare_REGION_ROW_ROLE, and each group's low net is
# spare_REGION_ROW_low
set ::dmu_spare_pattern {spare_*}

proc dmu_is_spare {name} {
  return [string match $::dmu_spare_pattern $name]
}

# Return {spares others} of the counted standard cells of a block. Taps,
# fillers, decaps and macros are left out, as in the flow's cell counts.
proc dmu_spare_counts {block} {
  set spares 0
  set others 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    if {[dmu_is_spare [$inst getName]]} {
      incr spares
    } else {
      incr others
    }
  }
  return [list $spares $others]
}

# Write the spare count beside a cell summary
proc dmu_spare_summary {channel} {
  lassign [dmu_spare_counts [ord::get_db_block]] spares others
  set line [format "Spare cells %d: %d cells with spares, %d without spares" $spares \
    [expr {$spares + $others}] $others]
  puts $line
  puts $channel $line
}
