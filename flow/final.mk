# Final stage settings

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(DMU_FLOW_DIR)/final_prepare.tcl
