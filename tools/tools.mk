GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
# Every run uses four threads, since results repeat exactly only at a fixed count.
override TOOL_THREADS := 4

# SYNTHESIS
# $(call synthesize,TOP,OUTPUT_DIR,SDC,BLACKBOXES,SOURCES,RESETS[,DONT_USE])
SYNTH_AIM ?= 0.85
# Synthesis times the layout's grade (LAYOUT_GRADE, flow/flow.mk).
synthesize = PLATFORM_DIR=$(abspath $(PRODUCT_PLATFORM)) SYNTH_AIM=$(SYNTH_AIM) SYNTH_RESETS="$(6)" SYNTH_DONT_USE="$(7)" \
	SIGNOFF_MODE=func GRADE=$(LAYOUT_GRADE) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(TOOL_THREADS) $(4) -- $(5) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# PLACE AND ROUTE
# $(call orfs,LEVEL[,CONFIG]) runs the flow's make for one level with flow/LEVEL/CONFIG.mk
# (config.mk when not given), in the layout's grade; the stage targets follow.
orfs = GRADE=$(LAYOUT_GRADE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/$(or $(2),config).mk) WORK_HOME=$(abspath build/$(1)/orfs) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# $(call pnr_script,SCRIPT,LOG) runs one Tcl script of the flow in the router's shell.
# $(PNR_BATCH) SCRIPT runs one Tcl script in the router's shell and returns its status.
PNR_BATCH = $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS)
pnr_script = $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# EQUIVALENCE
# $(call write_reference,TOP,OUTPUT,SOURCES,REMOVED_PORTS,BLACKBOXES)
write_reference = $(GATESYN) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) $(foreach box,$(5),--blackbox $(box)) -o $(2) $(3)
# $(call equivalence,JOB_DIR) runs in the real folder, since the checker refuses paths through links.
equivalence = job=$$(readlink -f $(1)); cd $$job && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -3 $$job/eqcheck.log; exit $$status
