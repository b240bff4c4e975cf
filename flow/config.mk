# DMU flow settings

export DESIGN_NAME = dmu
export DESIGN_NICKNAME = dmu
export PLATFORM = asap7
export VERILOG_FILES = $(DMU_VERILOG_FILES)
export SDC_FILE = $(DMU_FLOW_DIR)/dmu_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Every stage times the slow corner until the tree is built
export CORNER = WC

# The flow's own placement report replaces the stock metrics
export SKIP_REPORT_METRICS = 1

# Signal routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(DMU_FLOW_DIR)/synth.mk
include $(DMU_FLOW_DIR)/floorplan.mk
include $(DMU_FLOW_DIR)/place.mk
