export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/floorplan.mk

export DESIGN_NAME = journal_bank
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7_product
export PRODUCT_LEVEL = bank
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/journal_bank/synth/journal_bank.v
export SDC_FILE = $(PROJECT_DIR)/constraints/journal_bank.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
export DIE_AREA = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export CORE_AREA = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/journal_bank/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/journal_bank/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/journal_bank/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_pins.tcl
export SUPPLY_PIN_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export SCAN_CHAINS = {clk 0 7}
export SCAN_MAX_FLOPS = 400
