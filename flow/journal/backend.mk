include $(dir $(DESIGN_CONFIG))config.mk

# BANK VIEWS
# The routed bank's views have a Liberty file for each corner. Until they exist the placed
# abstract serves both corners.
BANK_SLOW_LIB = $(firstword $(wildcard $(BANK_VIEWS)/journal_bank_slow.lib) $(BANK_VIEWS)/journal_bank.lib)
BANK_FAST_LIB = $(firstword $(wildcard $(BANK_VIEWS)/journal_bank_fast.lib) $(BANK_VIEWS)/journal_bank.lib)
SRAM_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(BANK_FAST_LIB)

# CLOCK TREE
export TOP_SDC = $(PROJECT_DIR)/constraints/journal.sdc
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/top_cts_setup.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 30 -apply_ndr root_only
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
# The router's repair after detailed routing aims at the setup margin; the ECO stage's hold repair
# on the open extractor's wires at the hold margin.
export TOP_SETUP_MARGIN = 10
export TOP_HOLD_MARGIN = 5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export OR_SEED = 1
include $(PROJECT_DIR)/tools/top_backend.mk

# FINAL
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/journal_bank/6_final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/top_layer_rc.tcl
