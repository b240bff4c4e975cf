# DMU power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, M7, M8 and M9
# mesh with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps at twice the platform's pitch. At 5.4 um run 4 dropped 1.13% on VDD
# and 1.23% on VSS against a budget of 3%, while the M2 to M5 via stacks
# under each M5 strap took M3 and M4 tracks where its router markers were.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# M7 straps carry the M6 straps up to the M8 mesh. Run 6 joined the M5
# straps to M8 by stacked vias instead: their M6 and M7 landings were as
# tall as an M8 strap is wide (1.5 um), which breaks the deck's maximum
# vertical width of M6 (640 nm, 82 markers) and its enclosure of V7 by M7
# (12 markers).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.5 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.5 -pitch 21.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts as the rule deck asks (V6 at 45 nm, V8 as for wide wires),
# because pdngen's default arrays break both.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply straps are joined from the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
