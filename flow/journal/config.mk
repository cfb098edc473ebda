export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/floorplan.mk

export DESIGN_NAME = journal
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7_product
export PRODUCT_LEVEL = top
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/journal/synth/journal.v
export SDC_FILE = $(PROJECT_DIR)/constraints/journal.sdc
export BANK_VIEWS = $(PROJECT_DIR)/build/journal_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(BANK_VIEWS)/journal_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(BANK_VIEWS)/journal_bank.lib

# REVISION TIES
# kept from the netlist on, and fixed beside the read multiplexer after global placement
export REVISION_TIES = u_registers.u_revision.*
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/journal/revision_keep.tcl

# FLOORPLAN
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/journal/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/journal/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/journal/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/journal/grid.tcl
export TOP_M8_WIDTH = 0.2
export SUPPLY_PIN_LAYER = M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/journal/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/journal/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export SCAN_CHAINS = {clk 32 62} {clk_reg 63 63}
export SCAN_MAX_FLOPS = 400
