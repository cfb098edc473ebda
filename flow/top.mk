# TOP BACK END
# Each stage starts from the database that the stage before saved, and is redone only when the
# content of its own inputs changes.
TOP = build/journal
TOP_BACKEND = flow/journal/backend.mk tools/top_backend.mk
TOP_BANK_SLOW_LIB = $(firstword $(wildcard build/journal_bank/views/journal_bank_slow.lib) build/journal_bank/views/journal_bank.lib)
TOP_BANK_FAST_LIB = $(firstword $(wildcard build/journal_bank/views/journal_bank_fast.lib) build/journal_bank/views/journal_bank.lib)
top_backend = $(call orfs,journal,backend)

# $(call top_save,STAGE) copies a stage's database and constraints out of the flow's results and
# writes its DEF. $(call top_restore,STAGE) puts them back, since placing again clears the results.
top_save = cp $(journal_RESULTS)/$(1).odb $(journal_RESULTS)/$(1).sdc $(TOP)/ && \
	STAGE_DB=$(TOP)/$(1).odb STAGE_DEF=$(TOP)/$(1).def \
		$(call pnr_script,flow/export_stage.tcl,$(TOP)/$(1).def.log)
top_restore = cp $(TOP)/$(1).odb $(TOP)/$(1).sdc $(journal_RESULTS)/

# $(call top_report,STAGE,PARASITICS,CLOCKS)
# Routed stages are timed on the open extractor's SPEF of the stage DEF, which is what sign-off
# times. The router's own extraction reads about 7% more capacitance.
TOP_LEFS = $(addprefix $(PRODUCT_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
	fakeram_256x128.lef fakeram_256x64.lef) build/journal_bank/views/journal_bank.lef
top_report = $(if $(filter extracted,$(2)),$(call extract_stage,$(TOP)/$(1),$(TOP_LEFS)) &&) \
	STAGE_DB=$(TOP)/$(1).odb TOP_SDC=constraints/journal.sdc \
	STAGE_SLOW_LIBS="$(SRAM_LIBS) $(TOP_BANK_SLOW_LIB)" STAGE_FAST_LIBS="$(SRAM_LIBS) $(TOP_BANK_FAST_LIB)" \
	STAGE_PARASITICS=$(2) STAGE_CLOCKS=$(or $(3),propagated) STAGE_GUIDES=$(journal_RESULTS)/route.guide \
	STAGE_SPEF=$(TOP)/$(1).spef STAGE_REPORT=$(TOP)/$(1)_report.rpt PLATFORM_DIR=$(PRODUCT_PLATFORM) PRODUCT_LEVEL=top SIGNOFF_MODE=func \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	$(call pnr_script,flow/top_report.tcl,$(TOP)/$(1)_report.log); head -4 $(TOP)/$(1)_report.rpt

# $(call top_stage,LOG,TARGETS) runs stages of the flow and shows the errors of a failed one.
top_stage = $(top_backend) $(2) > $(TOP)/$(1).log 2>&1 || { grep -E "Error|ERROR" $(TOP)/$(1).log | tail -5; exit 1; }

.PHONY: top-cts top-grt top-route top-eco top-final

# clock tree
$(TOP)/cts.stamp: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP)/3_place.odb $(TOP_BACKEND) flow/top_cts_setup.tcl flow/top_clock_tree.tcl flow/macro_clock_gates.tcl \
		constraints/journal.sdc $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB) -- $(TOOL_THREADS) $(LAYOUT_GRADE)

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	rm -f $(TOP)/4_cts.* $(TOP)/5_* $(TOP)/6_*
	$(call top_stage,cts,do-cts)
	$(call top_save,4_cts)
	$(call top_report,4_cts,placement)

# global route, judged before the detailed route
$(TOP)/grt.stamp: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP)/4_cts.odb $(TOP_BACKEND) $(PRODUCT_PLATFORM)/fastroute.tcl flow/top_global_route.tcl tools/top_global_route.tcl -- $(TOOL_THREADS)

$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	rm -f $(TOP)/5_* $(TOP)/6_*
	$(call top_restore,4_cts)
	$(call top_stage,grt,do-grt)
	$(call top_save,5_1_grt)
	$(call top_report,5_1_grt,global_route)
	grep -E "GRT-9010|GRT-9011|overflow" $(TOP)/grt.log | tail -3

# detailed route and filler cells
$(TOP)/route.stamp: $(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP)/5_1_grt.odb $(TOP_BACKEND) tools/top_routed_timing.tcl constraints/journal.sdc -- $(TOOL_THREADS) $(LAYOUT_GRADE)

$(TOP)/5_route.odb: $(TOP)/route.stamp
	rm -f $(TOP)/5_route.* $(TOP)/6_*
	$(call top_restore,5_1_grt)
	$(call top_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call top_save,5_route)
	$(call top_report,5_route,extracted)

# ECO on the routed database: setup and hold repaired on the open extractor's wires, which is
# what sign-off times, in both modes at once (the case on scan_en is lifted), then incremental
# routing with the top's own global-route settings. The router's repair after detailed routing
# times its own extraction, about 7% more capacitance, which hides hold, so it repairs setup only.
TOP_ECO_SCRIPTS = flow/route_eco.tcl tools/eco_hold.tcl flow/open_corners.tcl flow/extract_parasitics.tcl \
	flow/top_global_route.tcl tools/top_global_route.tcl
TOP_HOLD_MARGIN = $(shell sed -n 's/^export TOP_HOLD_MARGIN = //p' flow/journal/backend.mk)
TOP_SEED = $(shell sed -n 's/^export OR_SEED = //p' flow/journal/backend.mk)

$(TOP)/eco.stamp: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $(TOP)/5_route.odb $(TOP_BACKEND) constraints/journal.sdc $(TOP_ECO_SCRIPTS) \
		$(PRODUCT_PLATFORM)/fastroute.tcl $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB) -- $(FLOW_DONT_USE) $(TOOL_THREADS) $(LAYOUT_GRADE)

$(TOP)/5_4_eco.odb: $(TOP)/eco.stamp
	rm -f $(TOP)/5_4_eco.* $(TOP)/6_*
	$(call extract_stage,$(TOP)/5_route,$(TOP_LEFS))
	STAGE_DB=$(TOP)/5_route.odb STAGE_SDC=constraints/journal.sdc STAGE_LIBS="$(SRAM_LIBS)" \
		STAGE_LIBS_slow=$(TOP_BANK_SLOW_LIB) STAGE_LIBS_fast=$(TOP_BANK_FAST_LIB) \
		STAGE_CORNERS="slow fast" STAGE_SPEF=$(TOP)/5_route.spef PLATFORM_DIR=$(PRODUCT_PLATFORM) PRODUCT_LEVEL=top \
		PRODUCT_PADDING_TCL=$(PRODUCT_PLATFORM)/product/padding.tcl ECO_DONT_USE="$(FLOW_DONT_USE)" \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
		ECO_GLOBAL_ROUTE_TCL="$(PRODUCT_PLATFORM)/fastroute.tcl tools/top_global_route.tcl" \
		HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) ECO_HOLD_TCL=tools/eco_hold.tcl OR_SEED=$(TOP_SEED) \
		ECO_DB=$(TOP)/5_4_eco.odb.new ECO_SDC=$(TOP)/5_4_eco.sdc \
		$(call pnr_script,flow/route_eco.tcl,$(TOP)/eco.log)
	mv $(TOP)/5_4_eco.odb.new $(TOP)/5_4_eco.odb
	STAGE_DB=$(TOP)/5_4_eco.odb STAGE_DEF=$(TOP)/5_4_eco.def $(call pnr_script,flow/export_stage.tcl,$(TOP)/5_4_eco.def.log)
	$(call top_report,5_4_eco,extracted)

# final database, DEF and GDS with the four banks merged
$(TOP)/6_final.odb: $(TOP)/5_4_eco.odb build/journal_bank/6_final.gds flow/top_layer_rc.tcl flow/gds_without_dates.py
	rm -f $(TOP)/6_*
	cp $(TOP)/5_4_eco.odb $(journal_RESULTS)/5_route.odb
	cp $(TOP)/5_4_eco.sdc $(journal_RESULTS)/5_route.sdc
	$(call top_stage,final,do-finish do-gds)
	cp $(journal_RESULTS)/6_final.odb $(journal_RESULTS)/6_final.def $(TOP)/
	$(call gds_without_dates,$(journal_RESULTS)/6_final.gds,$(TOP)/6_final.gds)
	$(call top_report,6_final,extracted)

$(TOP)/6_final.def $(TOP)/6_final.gds: $(TOP)/6_final.odb

top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_4_eco.odb
top-final: $(TOP)/6_final.odb
