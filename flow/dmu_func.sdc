# DMU functional mode

# Clocks from one source, rising edges aligned
create_clock -name clk -period 841.8 [get_ports clk]
create_clock -name axi_clk -period 1683.6 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The paths between clk and axi_clk are synchronous. The chip may leave
# axi_clk up to 30 ps early or late at its pin against the clk edge that it
# is aligned with, so the crossing paths take 30 ps more uncertainty each
# way, in setup and in hold.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 40 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 40 -from [get_clocks axi_clk] -to [get_clocks clk]

# Clock-path transition limit, for every clock pin of the trees (buffers,
# clock gates, SRAM and register clock pins) at every corner. Sign-off holds
# the registers' clock pins to 60 ps at the typical corner; on release 1.0's
# final database the registers slewed 57.3 ps at the slow corner against
# 49.0 ps at the typical one (1.17 times), so 60 ps x 57.3 / 49.0 = 70.2 ps,
# rounded to 70 ps, is the same edge rate at the slow corner.
set_max_transition -clock_path 70 [all_clocks]

# Hold scan_en low, because the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAMs have only a typical view, so they take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

source /opt/signoff/sdc.tcl

# clk: pixel input and output
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 340 [get_ports pix_in_*]
set_input_delay {*}$core -min 0 [get_ports pix_in_*]
set_output_delay {*}$core -max 420 [get_ports pix_out_*]
set_output_delay {*}$core -min 0 [get_ports pix_out_*]

# clk: compensation write
set_input_delay {*}$core -max 380 [get_ports {comp_wr_valid comp_wr_last comp_wr_line* comp_wr_data*}]
set_input_delay {*}$core -min 0 [get_ports {comp_wr_valid comp_wr_last comp_wr_line* comp_wr_data*}]
set_output_delay {*}$core -max 380 [get_ports comp_wr_ready]
set_output_delay {*}$core -min 0 [get_ports comp_wr_ready]

# clk: sense pass-through
set_input_delay {*}$core -max 460 [get_ports sense_in_*]
set_input_delay {*}$core -min 0 [get_ports sense_in_*]
set_output_delay {*}$core -max 460 [get_ports sense_out_*]
set_output_delay {*}$core -min 0 [get_ports sense_out_*]

# clk: scan chains 0 to 15, idle in this mode, given half a period
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 420 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 420 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# axi_clk: AXI4-Lite slave
set bus [at_mean_arrival axi_clk]
# The chip asserts and releases axi_rst_n from a register on axi_clk, so it
# has the budget of the bus inputs.
set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$bus -max 840 $axi_inputs
set_input_delay {*}$bus -min 0 $axi_inputs
set_output_delay {*}$bus -max 840 $axi_outputs
set_output_delay {*}$bus -min 0 $axi_outputs

# axi_clk: scan chain 16
set_input_delay {*}$bus -max 840 [get_ports {scan_in[16]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus -max 840 [get_ports {scan_out[16]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[16]}]

# Core reset
# rst_n enters a two-flop synchronizer on clk, so it is asynchronous. Bound
# its wire to one period of clk and drop its hold check.
set_max_delay -ignore_clock_latency 841.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
