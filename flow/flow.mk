include tools/tools.mk

# SPEED GRADES
# The constraints stop unless GRADE names a grade. One layout a level serves both grades: it is
# built at LAYOUT_GRADE, the faster one, and signed off at each of GRADES. A step that times
# another grade names it on its own command line.
GRADES = 850mhz 1ghz
LAYOUT_GRADE = 1ghz
export GRADE = $(LAYOUT_GRADE)

KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
PRODUCT_PLATFORM = build/platform/asap7_product
STAMP = sh flow/stamp.sh
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
FLOW_HOOKS = flow/floorplan.mk flow/padding.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/supply_pins.tcl flow/flow.mk \
	tools/tools.mk platform/make_product_platform.tcl

BANK_SOURCES = rtl/journal_bank.sv $(filter-out rtl/bank_request_%,$(wildcard rtl/bank_*.sv)) $(wildcard rtl/crc32c_*.sv) \
	rtl/sram_256x128.sv rtl/clock_gate.sv
TOP_SOURCES = $(filter-out $(BANK_SOURCES),$(wildcard rtl/*.sv)) $(BANK_SOURCES)

SLOW_LIBS = $(foreach vt,LVT SLVT RVT,\
	$(PRODUCT_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PRODUCT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PRODUCT_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PRODUCT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PRODUCT_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS = $(PRODUCT_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PRODUCT_PLATFORM)/lib/NLDM/fakeram_256x64.lib

.PHONY: FORCE platform bank-synth bank-place bank-cts bank-grt bank-route bank-eco bank-final bank-abstract top-synth top-place floorplan-check-bad top-floorplan-check \
	ci-bank-place ci-equivalence ci-floorplan ci-top-synth

# PRODUCT PLATFORM
build/platform/inputs.stamp: FORCE
	@$(STAMP) $@ platform/make_product_platform.tcl -- $(KIT_PLATFORM)

$(PRODUCT_PLATFORM)/config.mk: build/platform/inputs.stamp
	tclsh platform/make_product_platform.tcl $(KIT_PLATFORM) $(PRODUCT_PLATFORM)

platform: $(PRODUCT_PLATFORM)/config.mk

# LEVEL FLOW
# $(1) level, $(2) sources, $(3) black boxes, $(4) resets, $(5) SRAM and block views, $(6) removed ports
define level_flow
$(1)_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base
$(1)_NETLIST = build/$(1)/synth/$(1).v
$(1)_STAGES = 2_floorplan 3_3_place_gp 3_place

build/$(1)/synth.stamp: FORCE
	@$$(STAMP) $$@ $(2) constraints/$(1).sdc tools/synth.tcl tools/tools.mk -- $(3) $(4) $$(SYNTH_AIM) $$($(1)_SYNTH_DONT_USE) $$(LAYOUT_GRADE)

$$($(1)_NETLIST): build/$(1)/synth.stamp | $$(PRODUCT_PLATFORM)/config.mk
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth
	$$(call synthesize,$(1),build/$(1)/synth,constraints/$(1).sdc,$(3),$(2),$(4),$$($(1)_SYNTH_DONT_USE))
	cat build/$(1)/synth/flavours.rpt

build/$(1)/place.stamp: $$($(1)_NETLIST) $(5) FORCE
	@$$(STAMP) $$@ $$($(1)_NETLIST) $(5) constraints/$(1).sdc $$(filter-out %/backend.mk,$$(wildcard flow/$(1)/*)) $$(FLOW_HOOKS) \
		-- $$(FLOW_DONT_USE) $$(TOOL_THREADS) $$(LAYOUT_GRADE)

build/$(1)/3_place.odb: build/$(1)/place.stamp $$(PRODUCT_PLATFORM)/config.mk
	rm -rf build/$(1)/orfs $$(addprefix build/$(1)/,$$(addsuffix .odb,$$($(1)_STAGES)) $$(addsuffix .def,$$($(1)_STAGES)))
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan do-place > build/$(1)/flow.log 2>&1 \
		|| { grep -E "Error|ERROR" build/$(1)/flow.log | tail -5; exit 1; }
	for stage in $$($(1)_STAGES); do \
		cp $$($(1)_RESULTS)/$$$$stage.odb build/$(1)/ && \
		STAGE_DB=build/$(1)/$$$$stage.odb STAGE_DEF=build/$(1)/$$$$stage.def \
			$$(call pnr_script,flow/export_stage.tcl,build/$(1)/$$$$stage.def.log) || exit 1; \
	done

build/$(1)/3_3_place_gp_timing.rpt build/$(1)/3_place_timing.rpt: build/$(1)/%_timing.rpt: build/$(1)/3_place.odb
	STAGE_DB=build/$(1)/$$*.odb STAGE_SDC=constraints/$(1).sdc STAGE_LIBS="$(filter %.lib,$(5))" STAGE_REPORT=$$@ \
		PLATFORM_DIR=$$(PRODUCT_PLATFORM) SIGNOFF_MODE=func \
		$$(call pnr_script,flow/report_timing.tcl,build/$(1)/$$*_timing.log)
	head -4 $$@

build/$(1)/3_place_check.rpt: build/$(1)/3_place.odb
	STAGE_DB=$$< STAGE_SDC=constraints/$(1).sdc STAGE_LIBS="$(filter %.lib,$(5))" STAGE_REPORT=$$@ \
		PLATFORM_DIR=$$(PRODUCT_PLATFORM) SIGNOFF_MODE=func \
		$$(call pnr_script,flow/check_place.tcl,build/$(1)/check_place.log)
	tail -1 $$@

build/$(1)/floorplan_check.rpt: build/$(1)/3_place.odb scripts/check_floorplan.tcl
	rm -f $$@
	STAGE_DB=$$< PLATFORM_DIR=$$(PRODUCT_PLATFORM) FLOORPLAN_LEVEL=$(1) \
		FLOW_CONFIG=flow/$(1)/config.mk SYNTH_CELLS=build/$(1)/synth/cells.rpt FLOORPLAN_REPORT=$$@.new \
		$$(PNR_BATCH) scripts/check_floorplan.tcl > build/$(1)/floorplan_check.log 2>&1; \
		status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

build/$(1)/equivalence.pass: build/$(1)/3_place.odb $(2)
	rm -rf build/$(1)/equivalence $$@
	mkdir -p build/$(1)/equivalence/in
	STAGE_DB=$$< NETLIST_OUT=build/$(1)/equivalence/in/net.v REMOVED_PORTS="$(6)" \
		$$(call pnr_script,flow/write_netlist.tcl,build/$(1)/equivalence/netlist.log)
	$$(call write_reference,$(1),build/$(1)/equivalence/in/ref.v,$(2),$(6),$(3)) \
		> build/$(1)/equivalence/reference.log 2>&1 || { tail -5 build/$(1)/equivalence/reference.log; exit 1; }
	cp -r build/$(1)/synth/stages build/$(1)/equivalence/in/stages
	tclsh tools/equivalence_job.tcl $(1) in/ref.v in/net.v in/stages "$(EQ_CLOCKS_$(1))" "scan_en 0" \
		$$(foreach lib,$$(SLOW_LIBS) $$(filter-out %/journal_bank.lib,$$(filter %.lib,$(5))),$$$$(readlink -f $$(lib))) > build/$(1)/equivalence/job.yaml
	$$(call equivalence,build/$(1)/equivalence)
	touch $$@
endef

EQ_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)

# BANK
EQ_CLOCKS_journal_bank = clk
$(eval $(call level_flow,journal_bank,$(BANK_SOURCES),,rst_n,$(PRODUCT_PLATFORM)/lib/NLDM/fakeram_256x128.lib,scan_out))

bank-synth: $(journal_bank_NETLIST)
bank-place: build/journal_bank/3_place.odb build/journal_bank/3_3_place_gp_timing.rpt build/journal_bank/3_place_timing.rpt

# The top reads the bank as a hardened block, from the views of its routed database.
bank-abstract: build/journal_bank/views/journal_bank.lib build/journal_bank/views/journal_bank.lef

# BANK BACK END
# Each stage starts from the database that the stage before saved, and is redone only when the
# content of its own inputs changes. The flow's results folder keeps the stage databases that
# the next stage reads.
BANK = build/journal_bank
BANK_BACKEND = flow/journal_bank/backend.mk tools/bank_backend.mk
BANK_SRAM_LIB = $(PRODUCT_PLATFORM)/lib/NLDM/fakeram_256x128.lib
bank_backend = $(call orfs,journal_bank,backend)
BANK_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/journal_bank/backend.mk)
BANK_SEED = $(shell sed -n 's/^export OR_SEED = //p' flow/journal_bank/backend.mk)

# $(call bank_save,STAGE) copies a stage's database and constraints out of the flow's results and
# writes its DEF. $(call bank_restore,STAGE) puts them back for the next stage, since a new
# placement empties the results.
bank_save = cp $(journal_bank_RESULTS)/$(1).odb $(journal_bank_RESULTS)/$(1).sdc $(BANK)/ && \
	STAGE_DB=$(BANK)/$(1).odb STAGE_DEF=$(BANK)/$(1).def \
		$(call pnr_script,flow/export_stage.tcl,$(BANK)/$(1).def.log)
bank_restore = mkdir -p $(journal_bank_RESULTS) && cp $(BANK)/$(1).odb $(BANK)/$(1).sdc $(journal_bank_RESULTS)/

# $(call extract_stage,PATH,LEFS) extracts PATH.def into PATH.spef with the open extractor, which is
# the one sign-off uses.
extract_stage = STAGE_LEFS="$(2)" STAGE_DEF=$(1).def STAGE_SPEF=$(1).spef PLATFORM_DIR=$(PRODUCT_PLATFORM) \
	openroad -exit -no_splash -threads $(TOOL_THREADS) flow/extract_parasitics.tcl > $(1)_extract.log 2>&1 \
	|| { tail -20 $(1)_extract.log; exit 1; }
BANK_LEFS = $(addprefix $(PRODUCT_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# $(call bank_report,STAGE,PARASITICS)
bank_report = $(if $(filter extracted,$(2)),$(call extract_stage,$(BANK)/$(1),$(BANK_LEFS)) &&) \
	STAGE_DB=$(BANK)/$(1).odb STAGE_SDC=constraints/journal_bank.sdc STAGE_LIBS="$(BANK_SRAM_LIB)" STAGE_CORNERS="slow fast" \
	STAGE_PARASITICS=$(2) STAGE_GUIDES=$(journal_bank_RESULTS)/route.guide STAGE_SPEF=$(BANK)/$(1).spef \
	STAGE_REPORT=$(BANK)/$(1)_timing.rpt \
	PLATFORM_DIR=$(PRODUCT_PLATFORM) PRODUCT_LEVEL=bank \
	$(call pnr_script,flow/stage_report.tcl,$(BANK)/$(1)_timing.log); head -4 $(BANK)/$(1)_timing.rpt

# $(call bank_stage,LOG,TARGETS) runs stages of the flow and shows the errors of a failed one.
bank_stage = $(bank_backend) $(2) > $(BANK)/$(1).log 2>&1 || { grep -E "Error|ERROR" $(BANK)/$(1).log | tail -5; exit 1; }

# clock tree
$(BANK)/cts.stamp: $(BANK)/3_place.odb FORCE
	@$(STAMP) $@ $(BANK)/3_place.odb $(BANK_BACKEND) flow/clock_tree.tcl flow/macro_clock_gates.tcl constraints/journal_bank.sdc -- $(TOOL_THREADS) $(LAYOUT_GRADE)

$(BANK)/4_cts.odb: $(BANK)/cts.stamp
	rm -f $(BANK)/4_cts.*
	mkdir -p $(journal_bank_RESULTS)
	cp $(BANK)/3_place.odb $(journal_bank_RESULTS)/
	cp constraints/journal_bank.sdc $(journal_bank_RESULTS)/3_place.sdc
	$(call bank_stage,cts,do-cts)
	$(call bank_save,4_cts)
	$(call bank_report,4_cts,placement)

# global route, judged before the detailed route
$(BANK)/grt.stamp: $(BANK)/4_cts.odb FORCE
	@$(STAMP) $@ $(BANK)/4_cts.odb $(BANK_BACKEND) $(PRODUCT_PLATFORM)/fastroute.tcl flow/padding.tcl -- $(TOOL_THREADS)

$(BANK)/5_1_grt.odb: $(BANK)/grt.stamp
	rm -f $(BANK)/5_1_grt.*
	$(call bank_restore,4_cts)
	$(call bank_stage,grt,do-grt)
	$(call bank_save,5_1_grt)
	$(call bank_report,5_1_grt,global_route)
	grep -E "GRT-9010|GRT-9011" $(BANK)/grt.log | tail -2

# detailed route and filler cells
$(BANK)/route.stamp: $(BANK)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BANK)/5_1_grt.odb $(BANK_BACKEND) tools/clock_layers.tcl -- $(TOOL_THREADS)

$(BANK)/5_route.odb: $(BANK)/route.stamp
	rm -f $(BANK)/5_route.*
	$(call bank_restore,5_1_grt)
	$(call bank_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call bank_save,5_route)
	$(call bank_report,5_route,extracted)

# ECO on the routed database: setup and hold on the open extractor's wires, against the routed
# tree, then incremental routing. The stage report extracts the result again.
BANK_ECO_SCRIPTS = flow/route_eco.tcl tools/eco_hold.tcl flow/open_corners.tcl flow/extract_parasitics.tcl

$(BANK)/eco.stamp: $(BANK)/5_route.odb FORCE
	@$(STAMP) $@ $(BANK)/5_route.odb $(BANK_BACKEND) constraints/journal_bank.sdc $(BANK_ECO_SCRIPTS) \
		-- $(FLOW_DONT_USE) $(TOOL_THREADS) $(LAYOUT_GRADE)

$(BANK)/5_4_eco.odb: $(BANK)/eco.stamp
	rm -f $(BANK)/5_4_eco.*
	$(call extract_stage,$(BANK)/5_route,$(BANK_LEFS))
	STAGE_DB=$(BANK)/5_route.odb STAGE_SDC=constraints/journal_bank.sdc STAGE_LIBS="$(BANK_SRAM_LIB)" \
		STAGE_CORNERS="slow fast" STAGE_SPEF=$(BANK)/5_route.spef PLATFORM_DIR=$(PRODUCT_PLATFORM) PRODUCT_LEVEL=bank \
		PRODUCT_PADDING_TCL=$(PRODUCT_PLATFORM)/product/padding.tcl ECO_DONT_USE="$(FLOW_DONT_USE)" \
		HOLD_SLACK_MARGIN=$(BANK_HOLD_MARGIN) ECO_HOLD_TCL=tools/eco_hold.tcl OR_SEED=$(BANK_SEED) \
		ECO_DB=$(BANK)/5_4_eco.odb.new ECO_SDC=$(BANK)/5_4_eco.sdc \
		$(call pnr_script,flow/route_eco.tcl,$(BANK)/eco.log)
	mv $(BANK)/5_4_eco.odb.new $(BANK)/5_4_eco.odb
	STAGE_DB=$(BANK)/5_4_eco.odb STAGE_DEF=$(BANK)/5_4_eco.def $(call pnr_script,flow/export_stage.tcl,$(BANK)/5_4_eco.def.log)
	$(call bank_report,5_4_eco,extracted)

# $(call gds_without_dates,MERGED,FINAL) writes the merged GDS again without the dates of its
# library and structure records, so that a layout built twice gives the same file.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds_without_dates = $(GDS_PYTHON) flow/gds_without_dates.py $(1) $(2)

# final database, DEF and GDS
$(BANK)/final.stamp: $(BANK)/5_4_eco.odb FORCE
	@$(STAMP) $@ $(BANK)/5_4_eco.odb $(BANK_BACKEND) flow/gds_without_dates.py -- $(TOOL_THREADS)

$(BANK)/6_final.odb: $(BANK)/final.stamp
	rm -f $(BANK)/6_*
	mkdir -p $(journal_bank_RESULTS)
	cp $(BANK)/5_4_eco.odb $(journal_bank_RESULTS)/5_route.odb
	cp $(BANK)/5_4_eco.sdc $(journal_bank_RESULTS)/5_route.sdc
	$(call bank_stage,final,do-finish do-gds)
	cp $(journal_bank_RESULTS)/6_final.odb $(journal_bank_RESULTS)/6_final.def $(BANK)/
	$(call gds_without_dates,$(journal_bank_RESULTS)/6_final.gds,$(BANK)/6_final.gds)
	$(call bank_report,6_final,extracted)

$(BANK)/6_final.def $(BANK)/6_final.gds: $(BANK)/6_final.odb

# Hand-off views, each corner in a session of its own: with several corners loaded, every view
# would get the slow clock-to-output. The top's flow reads the slow view as journal_bank.lib.
# The kit has one set of extraction rules, so every corner times the same open extraction of
# the final DEF.
BANK_VIEW_CORNERS = slow typical fast

$(BANK)/views/journal_bank_slow.lib: $(BANK)/6_final.odb $(BANK)/6_final.def constraints/journal_bank.sdc flow/write_views.tcl \
		flow/open_corners.tcl flow/extract_parasitics.tcl
	rm -rf $(BANK)/views
	mkdir -p $(BANK)/views
	$(call extract_stage,$(BANK)/6_final,$(BANK_LEFS))
	for corner in $(BANK_VIEW_CORNERS); do \
		STAGE_DB=$(BANK)/6_final.odb STAGE_SDC=constraints/journal_bank.sdc STAGE_LIBS="$(BANK_SRAM_LIB)" STAGE_SPEF=$(BANK)/6_final.spef \
			STAGE_CORNERS=$$corner PLATFORM_DIR=$(PRODUCT_PLATFORM) PRODUCT_LEVEL=bank SIGNOFF_MODE=func TIMING_VIEW=1 \
			VIEW_DIR=$(BANK)/views $(call pnr_script,flow/write_views.tcl,$(BANK)/views/$$corner.log) || exit 1; \
	done
	cp $(BANK)/views/journal_bank_slow.lib $(BANK)/views/journal_bank.lib

$(addprefix $(BANK)/views/journal_bank,_typical.lib _fast.lib .lib .lef): $(BANK)/views/journal_bank_slow.lib

bank-cts: $(BANK)/4_cts.odb
bank-grt: $(BANK)/5_1_grt.odb
bank-route: $(BANK)/5_route.odb
bank-eco: $(BANK)/5_4_eco.odb
bank-final: $(BANK)/6_final.def $(BANK)/6_final.gds $(addprefix $(BANK)/views/journal_bank,_slow.lib _typical.lib _fast.lib .lef)

# TOP
# The top keeps the full adder out: the router's model writer leaves out its internal CON to SN
# arc, so a port path through one is modelled optimistic in the top's hand-off Liberty views.
journal_SYNTH_DONT_USE = FAx1_ASAP7_75t_*
BANK_VIEWS = build/journal_bank/views/journal_bank.lib build/journal_bank/views/journal_bank.lef
EQ_CLOCKS_journal = clk clk_reg
$(eval $(call level_flow,journal,$(TOP_SOURCES),journal_bank,rst_n rst_reg_n,$(SRAM_LIBS) $(BANK_VIEWS),scan_out))

top-synth: $(journal_NETLIST)
top-place: build/journal/3_place.odb build/journal/3_3_place_gp_timing.rpt build/journal/3_place_timing.rpt

# CI
ci-bank-place: build/journal_bank/3_place_check.rpt build/journal_bank/3_3_place_gp_timing.rpt build/journal_bank/3_place_timing.rpt
ci-equivalence: build/journal_bank/equivalence.pass build/journal/equivalence.pass
ci-top-synth: $(journal_NETLIST)

ci-floorplan: build/journal_bank/floorplan_check.rpt
top-floorplan-check: build/journal/floorplan_check.rpt

# The floorplan check on a bank with known faults: this target passes only if the check fails on them.
floorplan-check-bad: build/journal_bank/3_place.odb
	STAGE_DB=$< BAD_DB=build/journal_bank/floorplan_bad.odb \
		$(call pnr_script,tests/cases/floorplan_bad_bank.tcl,build/journal_bank/floorplan_bad.log)
	! STAGE_DB=build/journal_bank/floorplan_bad.odb PLATFORM_DIR=$(PRODUCT_PLATFORM) FLOORPLAN_LEVEL=journal_bank \
		FLOW_CONFIG=flow/journal_bank/config.mk SYNTH_CELLS=build/journal_bank/synth/cells.rpt \
		FLOORPLAN_REPORT=build/journal_bank/floorplan_bad.rpt \
		$(PNR_BATCH) scripts/check_floorplan.tcl > build/journal_bank/floorplan_bad_check.log 2>&1
	grep -F "FAIL pin rd_credit is on north, not east" build/journal_bank/floorplan_bad.rpt
	grep -F "FAIL u_sram1.u_macro is MY, not R0" build/journal_bank/floorplan_bad.rpt
	grep -F "FAIL clock pin clk is on M4, not on a trunk layer (M5 M6)" build/journal_bank/floorplan_bad.rpt
include flow/top.mk
