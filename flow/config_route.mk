# DMU flow settings from the clock tree on

include $(DMU_FLOW_DIR)/config.mk

# Time and repair both corners, each with the SRAM view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(DMU_FLOW_DIR)/cts.mk
include $(DMU_FLOW_DIR)/route.mk
include $(DMU_FLOW_DIR)/final.mk
