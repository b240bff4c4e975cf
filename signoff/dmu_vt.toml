include = "signoff/dmu.limits.toml"
design = "design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# The Vt-recovery ECO's database, built from the final database
[files]
synth = "build/flow/dmu_synth.v"
odb = "build/flow/vt_eco.odb"
gds = "build/flow/vt_eco.gds"

# A Vt swap changes masters only, between twins of one footprint and pin
# shapes. Cells, connections, places, wires and the clock tree stay, and so
# does the netlist apart from the masters, which the logic check allows as
# sizes. The base layers change by design, since the implants are the Vt.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

[[mode]]
name = "func"
sdc = ["flow/dmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dmu_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# Ports that the specification leaves open, as for the final database
# The scan ports are idle in functional mode and get the pixel output budget.
# The AXI reset has the bus input budget. In shift mode every port keeps its
# functional budget, and the scan ports get 40% of the 10 ns period.
[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 0.840]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "comp_wr_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "sense_in_*"
modes = ["shift"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = "sense_out_*"
modes = ["shift"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset enters a two-flop synchronizer on clk"

[[allow]]
what = "unread_input"
names = ["pix_in_hsync"]
reason = "the timing generator delays its own syncs, so hsync is carried by the port and not used"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has these bits"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "no register has read data bits 31:29, and the slave answers only OKAY and SLVERR"

# Leakage on the workload at TT, SRAMs included, recorded for the report
# before and after the ECO. The Vt mix itself is judged by the layout check.
[[goal]]
figure = "vt_eco_leakage_mw"
value = "leakage_power_mw"
