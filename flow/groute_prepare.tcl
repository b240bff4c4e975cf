# Global route preparation

# Derate M2 and M3 further than the platform's 0.25. After run 3's second
# detailed-route iteration, 2,045 of its 4,698 markers were on M2 and 1,528
# on M3, while global routing had counted them 25% and 38% used.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Route clock nets on M4 to M7, whose resistance is about half that of M2
# and M3, so that the routed tree keeps the slew that its M5 estimate gave
set_routing_layers -signal M2-M7 -clock M4-M7

# Give the register behind scan_in[16] 30 ps more hold margin for the
# repair at this stage only (40 ps of hold uncertainty against the
# constraints' 10 ps). Its input delay counts from a register's clock
# pin at the mean arrival of axi_clk, whose tree runs through a chain of
# delay buffers, so launch and capture take that chain on different derates
# with no common-path credit, and routed parasitics widen the gap: on run
# 12's routed database this endpoint missed hold by 18.0 ps at SS and
# 12.2 ps at FF, after global-route repair to the 5 ps margin, and it alone
# stayed short after the ECO's Vt swaps (1.6 ps at SS, 5.5 ps at FF). The
# uncertainty is set on the register's clock pin, so it also covers the D
# input; the ECO and the later stages read the flow constraints afresh
# without it.
set scan16_clocks {}
set scan16_paths [find_timing_paths -from [get_ports {scan_in[16]}] -path_delay min \
  -group_path_count 100 -endpoint_path_count 1]
foreach path $scan16_paths {
  set pin [get_property $path endpoint]
  set inst [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} {
    error "scan_in\[16\] reaches [get_full_name $pin], whose instance has no single clock pin"
  }
  lappend scan16_clocks {*}$clock_pin
}
if {![llength $scan16_clocks]} {
  error "scan_in\[16\] reaches no register"
}
set_clock_uncertainty -hold 40 $scan16_clocks
puts "Hold uncertainty 40 ps on [llength $scan16_clocks] clock pins behind scan_in\[16\]:\
  [join [lmap pin $scan16_clocks {get_full_name $pin}] {, }]"
