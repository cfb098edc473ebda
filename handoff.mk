# HAND-OFF VIEWS OF THE TOP
# The routed databases, the bank views and sign-off's parasitics are read as they stand and are
# not rebuilt here, so make top-final and signoff-top come first (make signoff runs them in order).
HANDOFF = build/handoff
HANDOFF_DB ?= build/journal/6_final.odb
HANDOFF_DEF ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_BANK_DB ?= build/journal_bank/6_final.odb
HANDOFF_BANK_VIEWS ?= build/journal_bank/views
HANDOFF_PARASITICS ?= build/signoff/journal/parasitics
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call corner_tag,CORNER) gives the name of sign-off's corner: SS, TT or FF.
corner_tag = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_BANK_DB) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/journal_bank_$(corner).lib \
		$(HANDOFF_PARASITICS)/$(call corner_tag,$(corner)).spef)
HANDOFF_VIEW_ENV = PLATFORM_DIR=$(PRODUCT_PLATFORM) STAGE_DB=$(HANDOFF_DB) STAGE_SDC=constraints/journal.sdc

.PHONY: handoff handoff-checks handoff-checks-bad

handoff:
	@missing=0; for input in $(HANDOFF_INPUTS); do \
		[ -f $$input ] || { echo "hand-off input missing: $$input"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs

	# layout and abstract
	cp $(HANDOFF_GDS) $(HANDOFF)/journal.gds
	STAGE_DB=$(HANDOFF_DB) PLATFORM_DIR=$(PRODUCT_PLATFORM) ABSTRACT_LEF=$(HANDOFF)/journal.lef \
		$(call pnr_script,scripts/top_abstract.tcl,$(HANDOFF)/logs/abstract.log)

	# timing models, one corner and mode a session; a model holds the layout's arcs, which no grade
	# changes, so one set serves both grades (the Liberty checks below judge it in each)
	for corner in $(HANDOFF_CORNERS); do \
		tag=$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/'); \
		for mode in $(HANDOFF_MODES); do \
			$(HANDOFF_VIEW_ENV) STAGE_CORNERS=$$corner SIGNOFF_MODE=$$mode TIMING_VIEW=1 \
				STAGE_LIBS="$(SRAM_LIBS) $(HANDOFF_BANK_VIEWS)/journal_bank_$$corner.lib" \
				STAGE_SPEF=$(HANDOFF_PARASITICS)/$$tag.spef VIEW_DIR=$(HANDOFF) VIEW_NAME=journal_$${tag}_$$mode \
				$(call pnr_script,scripts/top_views.tcl,$(HANDOFF)/logs/$${tag}_$$mode.log) || exit 1; \
		done; \
		cp $(HANDOFF_PARASITICS)/$$tag.spef $(HANDOFF)/journal_$$tag.spef; \
	done

	# constraints of each grade and mode
	for grade in $(GRADES); do for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_VIEW_ENV) GRADE=$$grade STAGE_CORNERS=slow SIGNOFF_MODE=$$mode \
			STAGE_LIBS="$(SRAM_LIBS) $(HANDOFF_BANK_VIEWS)/journal_bank_slow.lib" \
			STAGE_SPEF=$(HANDOFF_PARASITICS)/SS.spef MODE_SDC=$(HANDOFF)/journal_$${grade}_$$mode.sdc \
			$(call pnr_script,scripts/mode_sdc.tcl,$(HANDOFF)/logs/sdc_$${grade}_$$mode.log) || exit 1; \
	done; done

	# netlist with every port, scan outputs included
	STAGE_DB=$(HANDOFF_DB) NETLIST_OUT=$(HANDOFF)/journal.v REMOVED_PORTS= \
		$(call pnr_script,flow/write_netlist.tcl,$(HANDOFF)/logs/netlist.log)

	# pin order, also kept in doc
	STAGE_DB=$(HANDOFF_DB) PIN_ORDER=$(HANDOFF)/journal_pins.csv \
		$(call pnr_script,scripts/pin_order.tcl,$(HANDOFF)/logs/pins.log)
	cp $(HANDOFF)/journal_pins.csv doc/journal_pins.csv

	# The rules reports go out with their own verdict, FAIL included, and each must have run to its end.
	rm -f build/checks/rules_bank.rpt build/checks/rules_top.rpt
	-$(MAKE) --no-print-directory -k check-rules-bank check-rules-top BANK_DB=$(HANDOFF_BANK_DB) TOP_DB=$(HANDOFF_DB) \
		> $(HANDOFF)/logs/rules.log 2>&1
	for level in bank top; do \
		tail -1 build/checks/rules_$$level.rpt | grep -qxE "PASS|FAIL" || { echo "rules report of the $$level did not finish"; exit 1; }; \
		cp build/checks/rules_$$level.rpt $(HANDOFF)/rules_$$level.rpt; \
		echo "rules report, $$level: $$(tail -1 $(HANDOFF)/rules_$$level.rpt)"; \
	done

	$(MAKE) --no-print-directory handoff-checks
	ls $(HANDOFF)

# CHECKS OF THE VIEWS
# $(call handoff_check,COMMAND,REPORT) runs one check, shows its report and passes on PASS alone.
handoff_check = $(1) > $(2) 2>&1; status=$$?; cat $(2); [ $$status -eq 0 ] && tail -1 $(2) | grep -qx PASS

HANDOFF_GDS_CELLS = --top journal --cell journal_bank=4 --abstract fakeram_256x128=17 --abstract fakeram_256x64=1
HANDOFF_LEF_REFERENCE = --def $(HANDOFF_DEF) --rules $(PRODUCT_PLATFORM)/product/rules.tcl \
	--tech $(PRODUCT_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CHECKS = $(HANDOFF)/checks

# $(call port_timing,SIDE,CORNER,MODE,OUTPUT[,MODEL_LIB]) times every data port at one corner, with
# that corner's parasitics and bank view on the routed side, in the grade that GRADE names.
port_timing = $(HANDOFF_VIEW_ENV) STAGE_CORNERS=$(2) SIGNOFF_MODE=$(3) TIMING_VIEW=1 PORT_SIDE=$(1) PORT_TIMING=$(4) \
	STAGE_LIBS="$(SRAM_LIBS) $(if $(5),,$(HANDOFF_BANK_VIEWS)/journal_bank_$(2).lib)" \
	STAGE_SPEF=$(HANDOFF_PARASITICS)/$$(echo $(2) | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/').spef \
	MODEL_WRAPPER=$(HANDOFF_CHECKS)/wrapper.v $(if $(5),MODEL_LIB=$(5)) \
	$(call pnr_script,scripts/port_timing.tcl,$(4:.txt=.log))

LIBERTY_CHECK = python3 scripts/check_liberty.py --routed $(HANDOFF_CHECKS)/routed_$${grade}_$${tag}_$$mode.txt \
	--model $(HANDOFF_CHECKS)/model_$${grade}_$${tag}_$$mode.txt --lib $(HANDOFF)/journal_$${tag}_$$mode.lib --sdc constraints/journal.sdc

handoff-checks:
	rm -rf $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_check,$(HANDOFF_PYTHON) scripts/check_gds.py --gds $(HANDOFF)/journal.gds $(HANDOFF_GDS_CELLS),$(HANDOFF_CHECKS)/gds.rpt)
	$(call handoff_check,python3 scripts/check_abstract.py --lef $(HANDOFF)/journal.lef $(HANDOFF_LEF_REFERENCE),$(HANDOFF_CHECKS)/abstract.rpt)
	$(call handoff_check,python3 scripts/check_pin_order.py --csv doc/journal_pins.csv --def $(HANDOFF_DEF),$(HANDOFF_CHECKS)/pins.rpt)
	# every model at its own corner, in each grade; handoff_check sets status itself, so the tally is failed
	failed=0; for grade in $(GRADES); do export GRADE=$$grade; \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
		tag=$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/'); \
		$(call port_timing,routed,$$corner,$$mode,$(HANDOFF_CHECKS)/routed_$${grade}_$${tag}_$$mode.txt) || exit 1; \
		$(call port_timing,model,$$corner,$$mode,$(HANDOFF_CHECKS)/model_$${grade}_$${tag}_$$mode.txt,$(HANDOFF)/journal_$${tag}_$$mode.lib) \
			|| exit 1; \
		echo "grade $$grade:"; \
		$(call handoff_check,$(LIBERTY_CHECK),$(HANDOFF_CHECKS)/liberty_$${grade}_$${tag}_$$mode.rpt) || failed=1; \
	done; done; done; exit $$failed

# Each check must fail on its bad input, made from the good view by a case in tests/cases;
# this target passes only when all four do.
HANDOFF_BAD = $(HANDOFF)/bad

handoff-checks-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) tests/cases/gds_unmerged.py $(HANDOFF)/journal.gds journal_bank $(HANDOFF_BAD)/journal.gds
	! $(HANDOFF_PYTHON) scripts/check_gds.py --gds $(HANDOFF_BAD)/journal.gds $(HANDOFF_GDS_CELLS) > $(HANDOFF_BAD)/gds.rpt 2>&1
	grep -F "journal_bank holds no shapes" $(HANDOFF_BAD)/gds.rpt

	sed -f tests/cases/abstract_bad.sed $(HANDOFF)/journal.lef > $(HANDOFF_BAD)/journal.lef
	! python3 scripts/check_abstract.py --lef $(HANDOFF_BAD)/journal.lef $(HANDOFF_LEF_REFERENCE) > $(HANDOFF_BAD)/abstract.rpt 2>&1
	grep -F "pin dr_ready is missing from the LEF" $(HANDOFF_BAD)/abstract.rpt
	grep -F "pin clk: shapes differ" $(HANDOFF_BAD)/abstract.rpt
	grep -F "M2 is open over 100.0% of the outline" $(HANDOFF_BAD)/abstract.rpt
	grep -F "reserved track y = 100.368 um is obstructed" $(HANDOFF_BAD)/abstract.rpt

	sed -f tests/cases/liberty_bad.sed $(HANDOFF)/journal_SS_func.lib > $(HANDOFF_BAD)/journal_SS_func.lib
	$(call port_timing,routed,slow,func,$(HANDOFF_BAD)/routed_func.txt)
	$(call port_timing,model,slow,func,$(HANDOFF_BAD)/model_func.txt,$(HANDOFF_BAD)/journal_SS_func.lib)
	! python3 scripts/check_liberty.py --routed $(HANDOFF_BAD)/routed_func.txt --model $(HANDOFF_BAD)/model_func.txt \
		--lib $(HANDOFF_BAD)/journal_SS_func.lib --sdc constraints/journal.sdc > $(HANDOFF_BAD)/liberty.rpt 2>&1
	grep -E "^  in_tvalid setup: model slack" $(HANDOFF_BAD)/liberty.rpt
	grep -F "clk rise max insertion differs" $(HANDOFF_BAD)/liberty.rpt

	sed -f tests/cases/pin_order_bad.sed doc/journal_pins.csv > $(HANDOFF_BAD)/journal_pins.csv
	! python3 scripts/check_pin_order.py --csv $(HANDOFF_BAD)/journal_pins.csv --def $(HANDOFF_DEF) > $(HANDOFF_BAD)/pins.rpt 2>&1
	grep -F "the first line does not say" $(HANDOFF_BAD)/pins.rpt
	grep -E "in_tvalid on west .* M2, input, DEF gives in_tvalid on west .* M4" $(HANDOFF_BAD)/pins.rpt
	grep -E "DEF gives dr_ready on east" $(HANDOFF_BAD)/pins.rpt
