SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

include flow/flow.mk
include flow/eco.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# --release for a release run; --record in a run of its own once a level passes
SIGNOFF_FLAGS ?=

.PHONY: test model signoff signoff-bank signoff-top ci-lock ci-function-bank ci-function-top \
	ci-early-bank ci-early-top ci-xcheck

# LANDING CHECKS
CI_STEPS = ci-lock ci-feed-points ci-function-top ci-function-bank ci-bench-1ghz ci-bank-place ci-equivalence ci-floorplan \
	floorplan-check-bad ci-early-bank ci-top-synth ci-early-top ci-grade ci-xcheck ci-checks ci-scan-bank ci-rehearsal-bench ci-bank-bench \
	ci-wrapper-bench ci-drain-rule

test:
	scripts/run_steps.sh $(CI_STEPS)

ci-lock:
	$(SIGNOFF) lock

# The bench runs in both grades; coverage and mutants, which the period does not change, in the
# specification's grade only. make signoff runs every check in both.
ci-function-top:
	$(SIGNOFF) run signoff/journal.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/signoff-journal

ci-function-bank:
	$(SIGNOFF) run signoff/journal_bank.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/signoff-journal_bank

ci-bench-1ghz:
	$(SIGNOFF) run signoff/journal_1ghz.toml --only design,bench -j $(SIGNOFF_CORES) --out build/ci/signoff-journal_1ghz
	$(SIGNOFF) run signoff/journal_bank_1ghz.toml --only design,bench -j $(SIGNOFF_CORES) --out build/ci/signoff-journal_bank_1ghz

CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ci-early-bank: build/journal_bank/3_place.def
	$(SIGNOFF) run signoff/journal_bank.toml --early build/journal_bank/3_place.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/journal_bank_1ghz.toml --early build/journal_bank/3_place.def -j $(SIGNOFF_CORES)

ci-early-top: $(journal_NETLIST)
	$(SIGNOFF) run signoff/journal.toml --early $(journal_NETLIST) -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/journal_1ghz.toml --early $(journal_NETLIST) -j $(SIGNOFF_CORES)

# THE GRADE BINDS
# Each level's constraints stop when GRADE is unset, and the bank's 1 GHz configuration fails on
# the period when its modes name the 850 MHz grade. The target passes only when both are seen.
# Both constraints are read on the placed bank, since the stop comes before they name a port.
GRADE_CHECKS = build/checks/grade

ci-grade: build/journal_bank/3_place.odb build/journal_bank/3_place.def
	rm -rf $(GRADE_CHECKS)
	mkdir -p $(GRADE_CHECKS)
	for level in journal_bank journal; do \
		! env -u GRADE STAGE_DB=build/journal_bank/3_place.odb STAGE_SDC=constraints/$$level.sdc STAGE_LIBS= \
			PLATFORM_DIR=$(PRODUCT_PLATFORM) $(PNR_BATCH) tests/cases/read_sdc.tcl > $(GRADE_CHECKS)/unset_$$level.log 2>&1 || exit 1; \
		grep -F "constraints/$$level.sdc: GRADE is unset" $(GRADE_CHECKS)/unset_$$level.log || exit 1; \
	done
	sed 's/GRADE = "1ghz"/GRADE = "850mhz"/' signoff/journal_bank_1ghz.toml > $(GRADE_CHECKS)/journal_bank_1ghz_at_850mhz.toml
	grep -c 'GRADE = "850mhz"' $(GRADE_CHECKS)/journal_bank_1ghz_at_850mhz.toml | grep -qx 2
	! $(SIGNOFF) run $(GRADE_CHECKS)/journal_bank_1ghz_at_850mhz.toml --early build/journal_bank/3_place.def -j $(SIGNOFF_CORES) \
		> $(GRADE_CHECKS)/at_850mhz.log 2>&1
	grep -F "fail period/func: clk: 1.176 ns (at most 1, [[timing.clock]] period_ns)" $(GRADE_CHECKS)/at_850mhz.log

build/journal_bank/3_place.def: build/journal_bank/3_place.odb

# BUMP FEED POINTS
# The top's supply sources in its sign-off configuration are written from this bump array and
# the M9 straps of the grid script. The offsets across a strap are where the earlier grid's
# straps lay, one beside each present strap in the arms and a pair around it in the column.
FEED_BUMPS = --pitch 43.2 --pad 16.0 --origin "21.6 21.6" --columns 8 --rows 5 --even VDD --odd VSS \
	--along "-6 -2 2 6" --across "1.024" --column-across "-1.024 1.024"
FEED_POINTS = tclsh scripts/feed_points.tcl $(FEED_BUMPS) --rules $(PRODUCT_PLATFORM)/product/rules.tcl \
	--grid flow/journal/pdn.tcl --floorplan flow/floorplan.mk --config flow/journal/config.mk

.PHONY: feed-points ci-feed-points feed-points-bad

feed-points: $(PRODUCT_PLATFORM)/config.mk
	$(FEED_POINTS) --write signoff/journal.common.toml

# The committed lists must equal the generated ones, and a list with one point moved must fail.
ci-feed-points: $(PRODUCT_PLATFORM)/config.mk
	$(FEED_POINTS) --check signoff/journal.common.toml
	$(MAKE) --no-print-directory feed-points-bad

feed-points-bad: $(PRODUCT_PLATFORM)/config.mk
	mkdir -p build/checks
	sed -f tests/cases/feed_points_bad.sed signoff/journal.common.toml > build/checks/feed_points_bad.toml
	! $(FEED_POINTS) --check build/checks/feed_points_bad.toml > build/checks/feed_points_bad.rpt 2>&1
	grep -F "committed [\"M9\", 20.642, 58.800], generated [\"M9\", 20.624, 58.800]" build/checks/feed_points_bad.rpt
	tail -1 build/checks/feed_points_bad.rpt | grep -qx FAIL

# MODEL CHECKING
# Not part of CI. Each verifier must end on "No error found" within five
# minutes, and a missing rumur (Debian package rumur) fails the target.

RUMUR ?= rumur
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODELS := ring index_pipeline

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.verifier)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 ./$< > $@.part 2>&1 || { grep -v "^	 thread" $@.part | tail -60; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep "states, " $@

include tools/simulation.mk

# FOUR-STATE RESET CHECK
# The second run skips the reset and must fail, so that the check is seen to catch unknown outputs.
ci-rehearsal-bench:
	$(MAKE) --no-print-directory rehearsal-bank-bench rehearsal-bank-bench-bad

# BANK BENCH
# The bank's bench of record (tb/bank_tb.sv) passes on the bank's RTL in each of its runs. It fails
# its reset run on a copy whose cr_valid keeps no reset (tests/cases/bank_cr_reset_bad.sed), and its
# workload run on a copy that returns every beat one cycle late (tests/cases/bank_late_return_bad.sed).
.PHONY: bank-bench bank-bench-bad bank-bench-late-bad ci-bank-bench
BANK_BENCH_DIR = build/bank_bench
BANK_BENCH_RUNS = workload:1 traffic:1 reset:2

bank-bench: tb/bank_tb.sv
	for run in $(BANK_BENCH_RUNS); do \
		$(call bank_bench_of_record,.,tb/bank_tb.sv,$(BANK_BENCH_DIR)/base,$${run%:*},$${run#*:}) \
			|| { tail -5 $(BANK_BENCH_DIR)/base/$${run%:*}.log; exit 1; }; \
		! grep -F "BENCH FAIL" $(BANK_BENCH_DIR)/base/$${run%:*}.log || exit 1; \
		grep -x "BENCH PASS" $(BANK_BENCH_DIR)/base/$${run%:*}.log || exit 1; \
	done

bank-bench-bad: tb/bank_tb.sv tests/cases/bank_cr_reset_bad.sed
	rm -rf $(BANK_BENCH_DIR)/bad && mkdir -p $(BANK_BENCH_DIR)/bad/rtl/models
	cp rtl/*.sv $(BANK_BENCH_DIR)/bad/rtl/ && cp rtl/models/*.sv $(BANK_BENCH_DIR)/bad/rtl/models/
	sed -f tests/cases/bank_cr_reset_bad.sed rtl/bank_write.sv > $(BANK_BENCH_DIR)/bad/rtl/bank_write.sv
	! cmp -s rtl/bank_write.sv $(BANK_BENCH_DIR)/bad/rtl/bank_write.sv
	$(call bank_bench_of_record,$(BANK_BENCH_DIR)/bad,tb/bank_tb.sv,$(BANK_BENCH_DIR)/bad,reset,2) || true
	grep -F "bank_tb: test reset seed 2" $(BANK_BENCH_DIR)/bad/reset.log
	! grep -x "BENCH PASS" $(BANK_BENCH_DIR)/bad/reset.log
	grep -F "cr_valid 1 rt_valid 0 rt_last 0 rd_ready 00 after the second edge with rst_n low" $(BANK_BENCH_DIR)/bad/reset.log

bank-bench-late-bad: tb/bank_tb.sv tests/cases/bank_late_return_bad.sed
	rm -rf $(BANK_BENCH_DIR)/late && mkdir -p $(BANK_BENCH_DIR)/late/rtl/models
	cp rtl/*.sv $(BANK_BENCH_DIR)/late/rtl/ && cp rtl/models/*.sv $(BANK_BENCH_DIR)/late/rtl/models/
	sed -f tests/cases/bank_late_return_bad.sed rtl/bank_read.sv > $(BANK_BENCH_DIR)/late/rtl/bank_read.sv
	! cmp -s rtl/bank_read.sv $(BANK_BENCH_DIR)/late/rtl/bank_read.sv
	$(call bank_bench_of_record,$(BANK_BENCH_DIR)/late,tb/bank_tb.sv,$(BANK_BENCH_DIR)/late,workload,1) || true
	grep -F "bank_tb: test workload seed 1" $(BANK_BENCH_DIR)/late/workload.log
	! grep -x "BENCH PASS" $(BANK_BENCH_DIR)/late/workload.log
	grep -E "drain beat [0-9]+ of slot [0-9]+ 7 cycles after its credit \(5 or 6\)" $(BANK_BENCH_DIR)/late/workload.log

ci-bank-bench:
	$(MAKE) --no-print-directory bank-bench bank-bench-bad bank-bench-late-bad

# WRAPPER BENCH
# The SRAM wrappers' own bench (tests/cases/sram_wrapper_tb.sv) checks what the bank's and top's ports do not
# show: rdata loads only in the cycle after a read and holds until the next read's data, and the macro's clock
# rises only at edges where ce is high, or at every edge with scan_en high. It passes on the base RTL, and fails
# in both wrappers on a copy whose read_done takes ~we alone (tests/cases/wrapper_read_after_write_bad.sed), so
# that rdata reloads after a write, and on one whose macro clock gate is always enabled
# (tests/cases/wrapper_macro_open_bad.sed).
.PHONY: wrapper-bench wrapper-bench-bad ci-wrapper-bench
WRAPPER_BENCH_DIR = build/wrapper_bench
WRAPPER_BENCH_WRAPPERS = sram_256x128 sram_256x64
WRAPPER_BENCH_ERROR_read_after_write = rdata changed at edge [0-9]+ \(idle\) without a read's data due
WRAPPER_BENCH_ERROR_macro_open = the macro clock rose at an edge with ce low and scan_en low

wrapper-bench: tests/cases/sram_wrapper_tb.sv
	rm -rf $(WRAPPER_BENCH_DIR)/base
	$(call wrapper_bench,.,$(WRAPPER_BENCH_DIR)/base) || { tail -5 $(WRAPPER_BENCH_DIR)/base/run.log; exit 1; }
	$(call bench_passed,$(WRAPPER_BENCH_DIR)/base/run.log) || { tail -5 $(WRAPPER_BENCH_DIR)/base/run.log; exit 1; }
	grep -F "sram_wrapper_tb: sram_256x" $(WRAPPER_BENCH_DIR)/base/run.log
	grep -x "BENCH PASS" $(WRAPPER_BENCH_DIR)/base/run.log

# $(call wrapper_bench_bad,CASE) runs the bench on a copy of the RTL whose two wrappers are edited by
# tests/cases/wrapper_CASE_bad.sed, which must fail in each wrapper with the message WRAPPER_BENCH_ERROR_CASE.
define wrapper_bench_bad
	rm -rf $(WRAPPER_BENCH_DIR)/$(1) && mkdir -p $(WRAPPER_BENCH_DIR)/$(1)/rtl/models
	cp rtl/*.sv $(WRAPPER_BENCH_DIR)/$(1)/rtl/ && cp rtl/models/*.sv $(WRAPPER_BENCH_DIR)/$(1)/rtl/models/
	for wrapper in $(WRAPPER_BENCH_WRAPPERS); do \
		sed -f tests/cases/wrapper_$(1)_bad.sed rtl/$$wrapper.sv > $(WRAPPER_BENCH_DIR)/$(1)/rtl/$$wrapper.sv || exit 1; \
		! cmp -s rtl/$$wrapper.sv $(WRAPPER_BENCH_DIR)/$(1)/rtl/$$wrapper.sv || { echo "$$wrapper: $(1) changes nothing"; exit 1; }; \
	done
	$(call wrapper_bench,$(WRAPPER_BENCH_DIR)/$(1),$(WRAPPER_BENCH_DIR)/$(1)) || true
	grep -F "sram_wrapper_tb: seed 1" $(WRAPPER_BENCH_DIR)/$(1)/run.log
	! $(call bench_passed,$(WRAPPER_BENCH_DIR)/$(1)/run.log) || { echo "$(WRAPPER_BENCH_DIR)/$(1)/run.log: the bad copy passes"; exit 1; }
	for wrapper in $(WRAPPER_BENCH_WRAPPERS); do \
		grep -E -m 1 "BENCH FAIL $$wrapper cycle [0-9]+: $(WRAPPER_BENCH_ERROR_$(1))" $(WRAPPER_BENCH_DIR)/$(1)/run.log \
			|| { echo "$(WRAPPER_BENCH_DIR)/$(1)/run.log: no failure of $$wrapper with the $(1) message"; exit 1; }; \
	done
endef

wrapper-bench-bad: tests/cases/sram_wrapper_tb.sv tests/cases/wrapper_read_after_write_bad.sed tests/cases/wrapper_macro_open_bad.sed
	$(call wrapper_bench_bad,read_after_write)
	$(call wrapper_bench_bad,macro_open)

ci-wrapper-bench:
	$(MAKE) --no-print-directory wrapper-bench wrapper-bench-bad

# DRAIN RUN RULE
# The top's bench passes two runs on the base RTL in both grades, and fails each of them with the message of
# its gap or starve check on a bad copy of the drain engine. The first copy drops dr_valid for one cycle inside
# a command (tests/cases/drain_gap_bad.sed). The second lets the first beat of a command that commits late in a
# run come 4 cycles after it is due (tests/cases/drain_late_bad.sed), which the bench sees only when the run
# ends inside a window of 3 cycles, so its seed is one at which that happens in both grades.
.PHONY: drain-rule drain-rule-bad ci-drain-rule bench-sweep
DRAIN_RULE_DIR = build/drain_rule
DRAIN_RULE_PERIODS = 1.176 1.0
DRAIN_GAP_RUN = +test=workload
DRAIN_LATE_RUN = +test=reset_both +seed=23
DRAIN_RULE_ERRORS = -e "dr_valid fell inside a run of committed sectors" \
	-e "drain idle while dr_ready is high and committed data waits"

# $(call bench_passed,LOG) holds when the log's last line of the bench is BENCH PASS and no run of it failed.
bench_passed = { [ "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); }

drain-rule:
	rm -rf $(DRAIN_RULE_DIR)/base
	$(call top_bench_build,.,tb/journal_model_pkg.sv,$(DRAIN_RULE_DIR)/base) || { tail -5 $(DRAIN_RULE_DIR)/base/build.log; exit 1; }
	for period in $(DRAIN_RULE_PERIODS); do \
		for run in gap:"$(DRAIN_GAP_RUN)" late:"$(DRAIN_LATE_RUN)"; do \
			log=$(DRAIN_RULE_DIR)/base/$${run%%:*}_$$period.log; \
			$(call top_bench_run,$(DRAIN_RULE_DIR)/base,$${run#*:} +period_ns=$$period,$$log); \
			$(call bench_passed,$$log) || { echo "$$log: the base RTL fails $${run#*:}"; tail -5 $$log; exit 1; }; \
			echo "$$log: BENCH PASS"; \
		done; \
	done

# $(call drain_rule_bad,CASE,RUN) builds the bench on a copy of the RTL whose drain engine is edited by
# tests/cases/drain_CASE_bad.sed, and RUN must fail in both grades with the gap or starve message.
define drain_rule_bad
	rm -rf $(DRAIN_RULE_DIR)/$(1) && mkdir -p $(DRAIN_RULE_DIR)/$(1)/rtl/models
	cp rtl/*.sv $(DRAIN_RULE_DIR)/$(1)/rtl/ && cp rtl/models/*.sv $(DRAIN_RULE_DIR)/$(1)/rtl/models/
	sed -f tests/cases/drain_$(1)_bad.sed rtl/drain_engine.sv > $(DRAIN_RULE_DIR)/$(1)/rtl/drain_engine.sv
	! cmp -s rtl/drain_engine.sv $(DRAIN_RULE_DIR)/$(1)/rtl/drain_engine.sv
	$(call top_bench_build,$(DRAIN_RULE_DIR)/$(1),tb/journal_model_pkg.sv,$(DRAIN_RULE_DIR)/$(1)) \
		|| { tail -5 $(DRAIN_RULE_DIR)/$(1)/build.log; exit 1; }
	for period in $(DRAIN_RULE_PERIODS); do \
		log=$(DRAIN_RULE_DIR)/$(1)/run_$$period.log; \
		$(call top_bench_run,$(DRAIN_RULE_DIR)/$(1),$(2) +period_ns=$$period,$$log); \
		grep -F "journal_tb: test" $$log || exit 1; \
		! $(call bench_passed,$$log) || { echo "$$log: the bad copy passes"; exit 1; }; \
		grep -F -m 2 $(DRAIN_RULE_ERRORS) $$log || { echo "$$log: no gap or starve message"; exit 1; }; \
	done
endef

drain-rule-bad: tests/cases/drain_gap_bad.sed tests/cases/drain_late_bad.sed
	$(call drain_rule_bad,gap,$(DRAIN_GAP_RUN))
	$(call drain_rule_bad,late,$(DRAIN_LATE_RUN))

ci-drain-rule:
	$(MAKE) --no-print-directory drain-rule drain-rule-bad

# A report, not a check: seeds 1 to SWEEP_SEEDS of each run in both grades, on the bench built once with
# SWEEP_MODEL, and a table of the failures by the bench's message.
SWEEP_DIR = build/bench_sweep
SWEEP_MODEL = tb/journal_model_pkg.sv
SWEEP_RUNS = reset_both reset_core random workload ring serve
SWEEP_SEEDS = 60
SWEEP_JOBS = 6
SWEEP_ARGS = --runs "$(SWEEP_RUNS)" --seeds $(SWEEP_SEEDS) --periods "$(DRAIN_RULE_PERIODS)"

bench-sweep:
	rm -rf $(SWEEP_DIR)
	$(call top_bench_build,.,$(SWEEP_MODEL),$(SWEEP_DIR)) || { tail -5 $(SWEEP_DIR)/build.log; exit 1; }
	python3 scripts/bench_sweep.py runs $(SWEEP_ARGS) > $(SWEEP_DIR)/runs.txt
	$(call top_bench_sweep,$(SWEEP_DIR),$(SWEEP_JOBS))
	python3 scripts/bench_sweep.py table $(SWEEP_ARGS) $(SWEEP_DIR)/logs | tee $(SWEEP_DIR)/table.txt; \
		test $${PIPESTATUS[0]} -eq 0

ci-xcheck:
	$(call four_state,build/xcheck/good,) || { tail -5 build/xcheck/good/run.log; exit 1; }
	grep -F "xcheck PASS" build/xcheck/good/run.log
	! $(call four_state,build/xcheck/bad,+xcheck_skip_reset)
	grep -F "xcheck FAIL" build/xcheck/bad/run.log

# OWN CHECKS
# They read the final databases by default; CI points them at the placed bank.
BANK_DB ?= build/journal_bank/6_final.odb
RULES_PLACED ?= 0
TOP_DB ?= build/journal/6_final.odb
# Flat timing and insertion read the parasitics that the sign-off runs extracted.
TOP_SPEF ?= build/signoff/journal/parasitics/SS.spef
BANK_SPEF ?= build/signoff/journal_bank/parasitics/SS.spef
CHECK_ENV = PLATFORM_DIR=$(PRODUCT_PLATFORM) TOP_DB=$(TOP_DB) BANK_DB=$(BANK_DB)
FLAT_ENV = $(CHECK_ENV) TOP_SPEF=$(TOP_SPEF) BANK_SPEF=$(BANK_SPEF)

.PHONY: check-rules-bank check-rules-top check-slvt check-channels check-insertion check-flat-timing $(GRADES:%=check-flat-timing-%) \
	check-scan-bank check-spares-bank check-spares-top check-chains-bank check-chains-top checks checks-bad \
	check-top-bench-netlist check-top-bench-netlist-bad

check-rules-bank:
	mkdir -p build/checks
	STAGE_DB=$(BANK_DB) RULES_PLACED=$(RULES_PLACED) $(CHECK_ENV) $(PNR_BATCH) scripts/check_rules.tcl | tee build/checks/rules_bank.rpt
	tail -1 build/checks/rules_bank.rpt | grep -qx PASS

check-rules-top:
	mkdir -p build/checks
	STAGE_DB=$(TOP_DB) RULES_PLACED=$(RULES_PLACED) $(CHECK_ENV) $(PNR_BATCH) scripts/check_rules.tcl | tee build/checks/rules_top.rpt
	tail -1 build/checks/rules_top.rpt | grep -qx PASS

check-slvt:
	tclsh scripts/check_slvt.tcl $(BANK_DB:.odb=.def) $(TOP_DB:.odb=.def)

check-channels:
	STAGE_DB=$(TOP_DB) $(CHECK_ENV) $(PNR_BATCH) scripts/check_channels.tcl | tee build/checks/channels.rpt
	tail -1 build/checks/channels.rpt | grep -qx PASS

check-insertion:
	mkdir -p build/checks
	$(FLAT_ENV) $(PNR_BATCH) scripts/check_insertion.tcl | tee build/checks/insertion.rpt
	tail -1 build/checks/insertion.rpt | grep -qx PASS

# Flat timing depends on the period, so it runs in each grade.
check-flat-timing: $(GRADES:%=check-flat-timing-%)

define grade_flat_timing
check-flat-timing-$(1):
	mkdir -p build/checks
	GRADE=$(1) CHECK_DIR=build/checks/flat_$(1) $$(FLAT_ENV) $$(PNR_BATCH) scripts/flat_timing.tcl | tee build/checks/flat_timing_$(1).rpt
	tail -1 build/checks/flat_timing_$(1).rpt | grep -qx PASS
endef
$(foreach g,$(GRADES),$(eval $(call grade_flat_timing,$(g))))

check-scan-bank:
	mkdir -p build/checks/journal_bank
	STAGE_DB=$(BANK_DB) VIEW_DIR=build/checks/journal_bank $(CHECK_ENV) $(PNR_BATCH) scripts/level_views.tcl \
		> build/checks/journal_bank/views.log 2>&1
	python3 scripts/scan_shift.py --top journal_bank --netlist build/checks/journal_bank/netlist.v \
		--chains build/journal_bank/flow.log --model rtl/models/fakeram_256x128.sv --build build/checks/scan_bank

# The top's bench on the top's RTL with the bank's routed netlist in place of its RTL, every run of
# the design in both grades, since sign-off simulates a hardened block as its RTL inside the top.
# Runs start from random register and memory contents, as sign-off's gate-level runs do.
NETLIST_BENCH_DIR = build/checks/top_bench_netlist
NETLIST_BENCH_PERIODS = 1.176 1.0
NETLIST_BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# $(call netlist_bench_runs,DIR,PERIODS,RUNS) runs each run at each period, four at a time, and fails
# unless every log ends on BENCH PASS.
netlist_bench_runs = for period in $(2); do $(3) | sed "s/$$/ +period_ns=$$period/"; done | \
	xargs -P 4 -I RUN sh -c 'log=$(1)/$$(echo "RUN" | sed "s/^+//; s/ +/,/g; s/=/-/g").log; \
		$(1)/obj/bench RUN +verilator+rand+reset+2 +verilator+seed+1 > $$log 2>&1; \
		status=$$?; last=$$(grep -v "^- " $$log | tail -1); echo "$$last  RUN"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]'

check-top-bench-netlist:
	rm -rf $(NETLIST_BENCH_DIR) && mkdir -p $(NETLIST_BENCH_DIR)
	STAGE_DB=$(BANK_DB) VIEW_DIR=$(NETLIST_BENCH_DIR) $(CHECK_ENV) $(PNR_BATCH) scripts/level_views.tcl \
		> $(NETLIST_BENCH_DIR)/views.log 2>&1
	python3 scripts/sim_netlist.py $(NETLIST_BENCH_DIR)/netlist.v $(NETLIST_BENCH_DIR)/bank_netlist.v
	$(call top_bench_netlist_build,$(NETLIST_BENCH_DIR)/bank_netlist.v,$(NETLIST_BENCH_DIR)) \
		|| { tail -5 $(NETLIST_BENCH_DIR)/build.log; exit 1; }
	$(call netlist_bench_runs,$(NETLIST_BENCH_DIR),$(NETLIST_BENCH_PERIODS),$(NETLIST_BENCH_RUNS))

# Spare groups must lie within the specification's reach of every cell of the logic area.
SPARE_REACH = 30

check-spares-bank:
	mkdir -p build/checks
	STAGE_DB=$(BANK_DB) SPARE_REACH=$(SPARE_REACH) $(PNR_BATCH) scripts/check_spares.tcl | tee build/checks/spares_bank.rpt
	tail -1 build/checks/spares_bank.rpt | grep -qx PASS

check-spares-top:
	mkdir -p build/checks
	STAGE_DB=$(TOP_DB) SPARE_REACH=$(SPARE_REACH) $(PNR_BATCH) scripts/check_spares.tcl | tee build/checks/spares_top.rpt
	tail -1 build/checks/spares_top.rpt | grep -qx PASS

check-chains-bank:
	mkdir -p build/checks
	STAGE_DB=$(BANK_DB) $(PNR_BATCH) scripts/check_scan_chains.tcl | tee build/checks/chains_bank.rpt
	tail -1 build/checks/chains_bank.rpt | grep -qx PASS

check-chains-top:
	mkdir -p build/checks
	STAGE_DB=$(TOP_DB) $(PNR_BATCH) scripts/check_scan_chains.tcl | tee build/checks/chains_top.rpt
	tail -1 build/checks/chains_top.rpt | grep -qx PASS

checks: check-rules-bank check-rules-top check-slvt check-channels check-insertion check-flat-timing check-scan-bank check-scan-top \
	check-spares-bank check-spares-top check-chains-bank check-chains-top check-top-bench-netlist

# Each own check must fail on its bad input; these targets pass only when it does.
checks-bad:
	mkdir -p build/checks
	STAGE_DB=$(BANK_DB) BAD_DB=build/checks/rules_bad.odb $(PNR_BATCH) tests/cases/check_rules_bad.tcl \
		> build/checks/rules_bad_build.log 2>&1
	! STAGE_DB=build/checks/rules_bad.odb $(CHECK_ENV) $(PNR_BATCH) scripts/check_rules.tcl > build/checks/rules_bad.rpt 2>&1
	grep -x FAIL build/checks/rules_bad.rpt
	! tclsh scripts/check_slvt.tcl tests/cases/check_slvt_bad.def > build/checks/slvt_bad.rpt 2>&1
	grep -x FAIL build/checks/slvt_bad.rpt
	STAGE_DB=$(BANK_DB) BAD_DB=build/checks/spares_bad.odb $(PNR_BATCH) tests/cases/spares_group_removed.tcl \
		> build/checks/spares_bad_build.log 2>&1
	! STAGE_DB=build/checks/spares_bad.odb SPARE_REACH=$(SPARE_REACH) $(PNR_BATCH) scripts/check_spares.tcl \
		> build/checks/spares_bad.rpt 2>&1
	grep -q "over the limit" build/checks/spares_bad.rpt
	grep -x FAIL build/checks/spares_bad.rpt
	STAGE_DB=$(BANK_DB) BAD_DB=build/checks/chains_bad.odb $(PNR_BATCH) tests/cases/scan_spare_bypassed.tcl \
		> build/checks/chains_bad_build.log 2>&1
	! STAGE_DB=build/checks/chains_bad.odb $(PNR_BATCH) scripts/check_scan_chains.tcl > build/checks/chains_bad.rpt 2>&1
	grep -E "^FAIL flop spare_[0-9]+_flop is on no chain$$" build/checks/chains_bad.rpt
	grep -x FAIL build/checks/chains_bad.rpt

# The same bench on a bank netlist with one XOR2 turned into an XNOR2 must fail its workload run.
NETLIST_BENCH_BAD = build/checks/top_bench_netlist_bad

check-top-bench-netlist-bad:
	rm -rf $(NETLIST_BENCH_BAD) && mkdir -p $(NETLIST_BENCH_BAD)
	STAGE_DB=$(BANK_DB) VIEW_DIR=$(NETLIST_BENCH_BAD) $(CHECK_ENV) $(PNR_BATCH) scripts/level_views.tcl \
		> $(NETLIST_BENCH_BAD)/views.log 2>&1
	python3 scripts/sim_netlist.py $(NETLIST_BENCH_BAD)/netlist.v $(NETLIST_BENCH_BAD)/bank_netlist.v
	sed -f tests/cases/bank_netlist_xnor_bad.sed $(NETLIST_BENCH_BAD)/bank_netlist.v > $(NETLIST_BENCH_BAD)/bank_netlist_bad.v
	! cmp -s $(NETLIST_BENCH_BAD)/bank_netlist.v $(NETLIST_BENCH_BAD)/bank_netlist_bad.v
	$(call top_bench_netlist_build,$(NETLIST_BENCH_BAD)/bank_netlist_bad.v,$(NETLIST_BENCH_BAD)) \
		|| { tail -5 $(NETLIST_BENCH_BAD)/build.log; exit 1; }
	! $(call netlist_bench_runs,$(NETLIST_BENCH_BAD),1.176,echo +test=workload)
	grep -E "^BENCH FAIL [0-9]+ errors$$" $(NETLIST_BENCH_BAD)/test-workload,period_ns-1.176.log

# Each stop condition of the spare-cell and revision hooks must stop its hook on a broken copy of
# the stage database that the hook runs on; tests/cases/hook_bad.tcl passes only when it does.
# The bank's case runs in the landing checks, the top's on a built top floorplan. The placement
# hook of the revision ties is run on the floorplan too, since on the placed database its ties
# are already fixed; every case breaks bit 0 or the count, which the hook checks before it places.
# The case of no free row runs on the globally placed database, with the ties set free again, since
# on the floorplan every cell stands at the origin. The missing master has no case: a database's
# masters can be neither removed nor renamed.
HOOK_SPARE_PITCH = $(shell sed -n "s/^export SPARE_PITCH = //p" flow/floorplan.mk)
HOOK_ENV = PROJECT_DIR=$(CURDIR) PRODUCT_RULES_TCL=$(PRODUCT_PLATFORM)/product/rules.tcl SPARE_PITCH=$(HOOK_SPARE_PITCH) \
	REVISION_TIES='u_registers.u_revision.*'
# $(call hook_bad,DATABASE,HOOK,CASE,EXPECTED,LOG)
hook_bad = STAGE_DB=$(1) HOOK=$(2) HOOK_BREAK=$(3) HOOK_EXPECT="$(4)" $(HOOK_ENV) $(PNR_BATCH) tests/cases/hook_bad.tcl \
	> $(5) 2>&1; status=$$?; tail -2 $(5); [ $$status -eq 0 ] && tail -1 $(5) | grep -qx PASS
.PHONY: hooks-bad-bank hooks-bad-top
HOOK_CASES = build/checks/hooks

hooks-bad-bank: build/journal_bank/3_place.odb
	mkdir -p $(HOOK_CASES)
	$(call hook_bad,build/journal_bank/2_floorplan.odb,flow/spare_cells.tcl,tests/cases/spare_scan_en_open.tcl,port scan_en missing or unconnected,$(HOOK_CASES)/bank_spare_scan_en.log)
	$(call hook_bad,build/journal_bank/2_floorplan.odb,flow/spare_cells.tcl,tests/cases/spare_no_free_place.tcl,no free place for a group,$(HOOK_CASES)/bank_spare_no_place.log)

hooks-bad-top: build/journal/2_floorplan.odb build/journal/3_place.odb
	mkdir -p $(HOOK_CASES)
	$(call hook_bad,build/journal/2_floorplan.odb,flow/spare_cells.tcl,tests/cases/spare_scan_en_open.tcl,port scan_en missing or unconnected,$(HOOK_CASES)/top_spare_scan_en.log)
	$(call hook_bad,build/journal/2_floorplan.odb,flow/journal/revision_keep.tcl,tests/cases/revision_tie_removed.tcl,14 cells match,$(HOOK_CASES)/keep_tie_removed.log)
	$(call hook_bad,build/journal/2_floorplan.odb,flow/journal/revision_keep.tcl,tests/cases/revision_tie_unused.tcl,7 ties drive logic,$(HOOK_CASES)/keep_tie_unused.log)
	$(call hook_bad,build/journal/2_floorplan.odb,flow/journal/revision_place.tcl,tests/cases/revision_tie_removed.tcl,7 bits found,$(HOOK_CASES)/place_tie_removed.log)
	$(call hook_bad,build/journal/2_floorplan.odb,flow/journal/revision_place.tcl,tests/cases/revision_tie_misnamed.tcl,extra_tie is no tie of a bit,$(HOOK_CASES)/place_tie_misnamed.log)
	$(call hook_bad,build/journal/2_floorplan.odb,flow/journal/revision_place.tcl,tests/cases/revision_tie_both_used.tcl,bit 0 has 2 ties in use,$(HOOK_CASES)/place_tie_both_used.log)
	$(call hook_bad,build/journal/2_floorplan.odb,flow/journal/revision_place.tcl,tests/cases/revision_tie_extra_reader.tcl,bit 0 drives 2 cells,$(HOOK_CASES)/place_tie_extra_reader.log)
	$(call hook_bad,build/journal/3_3_place_gp.odb,flow/journal/revision_place.tcl,tests/cases/revision_no_free_row.tcl,no free row beside,$(HOOK_CASES)/place_no_free_row.log)

# The landing check runs the own checks on the placed bank.
ci-checks: build/journal_bank/3_place.odb
	$(MAKE) --no-print-directory check-rules-bank check-spares-bank check-chains-bank checks-bad hooks-bad-bank \
		check-top-bench-netlist-bad BANK_DB=build/journal_bank/3_place.odb RULES_PLACED=1
	tclsh scripts/check_slvt.tcl build/journal_bank/3_place.def

ci-scan-bank: build/journal_bank/3_place.odb
	$(MAKE) --no-print-directory check-scan-bank BANK_DB=build/journal_bank/3_place.odb

# LAYOUT PICTURES
# doc/figures/*.png are made here from the final DEFs and committed with the README.
PICTURE_LEFS = $(PRODUCT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PRODUCT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PRODUCT_PLATFORM)/lef/fakeram_256x128.lef $(PRODUCT_PLATFORM)/lef/fakeram_256x64.lef

doc/figures/journal_bank.png: build/journal_bank/6_final.def scripts/layout_picture.tcl
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash scripts/layout_picture.tcl > build/picture_journal_bank.log 2>&1

doc/figures/journal.png: build/journal/6_final.def build/journal_bank/views/journal_bank.lef scripts/layout_picture.tcl
	PICTURE_LEFS="$(PICTURE_LEFS) build/journal_bank/views/journal_bank.lef" PICTURE_DEF=$< PICTURE_PNG=$@ \
		PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash scripts/layout_picture.tcl > build/picture_journal.log 2>&1

pictures: doc/figures/journal_bank.png doc/figures/journal.png

include handoff.mk
include tools/model_writer.mk

# SIGN-OFF OF BOTH LEVELS IN BOTH GRADES
# Each level is rebuilt to GDS first and judged in each grade by a configuration of its own on
# the same layout; the bank is signed off before the top, which reads the bank's run of its grade.
.PHONY: signoff-bank signoff-top handoff pictures $(foreach g,$(GRADES),signoff-bank-$(g) signoff-top-$(g))

# $(call grade_config,LEVEL,GRADE) names the level's sign-off configuration of a grade.
grade_config = signoff/$(1)$(if $(filter 1ghz,$(2)),_1ghz).toml

# Phony targets take no pattern rule, so each grade's targets are written out here.
define grade_signoff
signoff-bank-$(1): bank-final
	$$(SIGNOFF) run $$(call grade_config,journal_bank,$(1)) -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS)

signoff-top-$(1): top-final
	$$(SIGNOFF) run $$(call grade_config,journal,$(1)) -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS)
endef
$(foreach g,$(GRADES),$(eval $(call grade_signoff,$(g))))

signoff-bank: $(GRADES:%=signoff-bank-%)
signoff-top: $(GRADES:%=signoff-top-%)

signoff:
	scripts/run_steps.sh $(GRADES:%=signoff-bank-%) $(GRADES:%=signoff-top-%) checks handoff rehearsal-revision rehearsal-bank

# BANK PIN SIDES
# Each side of every bank pin on the final layouts, in both grades, against the shares of the bank's
# constraints (the specification, Bank port budgets): the top's side on the routed top, the bank's
# on the routed bank. A report, not a check.
BANK_PIN_SHARES = BANK_TOP_SHARE=0.65 BANK_CONTROL_SHARE=0.78 BANK_CONTROL_PINS="cr_valid cr_slot rd_ready rt_valid rt_stream rt_last"
.PHONY: bank-pin-sides
bank-pin-sides:
	mkdir -p build/checks
	for grade in $(GRADES); do \
		GRADE=$$grade $(BANK_PIN_SHARES) STAGE_DB=$(TOP_DB) STAGE_SDC=constraints/journal.sdc STAGE_CORNERS=slow \
			STAGE_LIBS="$(SRAM_LIBS) build/journal_bank/views/journal_bank_slow.lib" STAGE_SPEF=$(TOP_DB:.odb=.spef) \
			PLATFORM_DIR=$(PRODUCT_PLATFORM) SIGNOFF_MODE=func $(PNR_BATCH) scripts/bank_pin_sides.tcl \
			> build/checks/bank_pins_top_$$grade.log 2>&1 || exit 1; \
		GRADE=$$grade PIN_SIDE=bank $(BANK_PIN_SHARES) STAGE_DB=$(BANK_DB) STAGE_SDC=constraints/journal_bank.sdc \
			STAGE_CORNERS=slow STAGE_LIBS="$(BANK_SRAM_LIB)" STAGE_SPEF=$(BANK_DB:.odb=.spef) \
			PLATFORM_DIR=$(PRODUCT_PLATFORM) SIGNOFF_MODE=func $(PNR_BATCH) scripts/bank_pin_sides.tcl \
			> build/checks/bank_pins_bank_$$grade.log 2>&1 || exit 1; \
		for side in top bank; do sed -n '/^bank pins/,$$p' build/checks/bank_pins_$${side}_$$grade.log; done; \
	done

# CLOCK ARRIVAL
# The mean arrival of each clock at the routed top's registers at every corner, from sign-off's
# parasitics of that corner. A report for the integration notes, not a check.
.PHONY: clock-arrival
clock-arrival:
	mkdir -p build/checks
	for corner in slow typical fast; do \
		tag=$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/'); \
		GRADE=850mhz STAGE_DB=$(TOP_DB) STAGE_SDC=constraints/journal.sdc STAGE_CORNERS=$$corner \
			STAGE_LIBS="$(SRAM_LIBS) build/journal_bank/views/journal_bank_$$corner.lib" \
			STAGE_SPEF=build/signoff/journal/parasitics/$$tag.spef PLATFORM_DIR=$(PRODUCT_PLATFORM) SIGNOFF_MODE=func \
			$(PNR_BATCH) scripts/clock_arrival.tcl > build/checks/clock_arrival_$$tag.log 2>&1 || exit 1; \
		grep '^mean arrival' build/checks/clock_arrival_$$tag.log || exit 1; \
	done

# WORST PATHS
# The five worst setup and hold paths of each level in each grade, read from the sign-off runs'
# timing reports.
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py build/signoff/journal_bank build/signoff/journal_bank_1ghz \
		build/signoff/journal build/signoff/journal_1ghz

# Scan shift through every chain of the top, with the routed bank netlist under each copy.
check-scan-top:
	mkdir -p build/checks/journal build/checks/journal_bank
	STAGE_DB=$(BANK_DB) VIEW_DIR=build/checks/journal_bank $(CHECK_ENV) $(PNR_BATCH) scripts/level_views.tcl \
		> build/checks/journal_bank/views.log 2>&1
	STAGE_DB=$(TOP_DB) VIEW_DIR=build/checks/journal $(CHECK_ENV) $(PNR_BATCH) scripts/level_views.tcl \
		> build/checks/journal/views.log 2>&1
	python3 scripts/scan_shift.py --top journal --netlist build/checks/journal_bank/netlist.v \
		--netlist build/checks/journal/netlist.v --chains build/journal_bank/flow.log@0,8,16,24 \
		--chains build/journal/flow.log --model rtl/models/fakeram_256x128.sv --model rtl/models/fakeram_256x64.sv \
		--build build/checks/scan_top
