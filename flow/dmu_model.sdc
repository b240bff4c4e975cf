# DMU timing model constraints

# Clocks from one source, rising edges aligned
create_clock -name clk -period 841.8 [get_ports clk]
create_clock -name axi_clk -period 1683.6 [get_ports axi_clk]

# Hold scan_en low, because the models are of the functional mode
set_case_analysis 0 [get_ports scan_en]

# No set_driving_cell here. write_timing_model adds the clock port's driver
# into every arc, so the models keep only the block's own input arcs.
# Derates are left out too, because write_timing_model ignores them.

# Core reset
# rst_n enters a two-flop synchronizer on clk, so it is asynchronous. Bound
# its wire to one period of clk and drop its hold check, which leaves the
# model with no hold arc on it. axi_rst_n is synchronous to axi_clk and keeps
# its setup and hold arcs.
set_max_delay -ignore_clock_latency 841.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
