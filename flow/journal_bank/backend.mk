include $(dir $(DESIGN_CONFIG))config.mk

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one. The
# SRAM has a typical view only, which the constraints derate by 10% each way.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# Port budgets count from the tree's mean arrival, so timing is repaired in POST_CTS_TCL, after
# the constraints are read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export BANK_SDC = $(PROJECT_DIR)/constraints/journal_bank.sdc
export SETUP_SLACK_MARGIN = 10

# The hold margin also leaves room for flat timing at the top, which reads hold inside a block
# a few picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export OR_SEED = 1

include $(PROJECT_DIR)/tools/bank_backend.mk
