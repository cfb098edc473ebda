POPPY ?= poppy
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# FOUR-STATE RESET CHECK
# $(call four_state,OUTPUT_DIR,EXTRA_PLUSARGS) runs the check in four states and keeps its log.
four_state = ( mkdir -p $(1) && ls rtl/*.sv rtl/models/*.sv > $(1)/files.f && printf '%s\n' $(KIT_CELL_MODELS) >> $(1)/files.f \
	&& echo tb/xcheck_tb.sv >> $(1)/files.f \
	&& $(POPPY) sim -f $(1)/files.f --top xcheck_tb --seed 1 $(2) > $(1)/run.log 2>&1 )

# TOP BENCH ON THE BANK'S ROUTED NETLIST
# $(call top_bench_netlist_build,NETLIST,OUTPUT_DIR) builds the top's bench on the top's RTL with NETLIST, a copy
# of the bank's routed netlist from scripts/sim_netlist.py, in place of the bank's RTL, into OUTPUT_DIR/obj/bench.
TOP_BENCH_BANK_RTL = rtl/journal_bank.sv rtl/bank_write.sv rtl/bank_read.sv rtl/bank_stream.sv
KIT_RVT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
top_bench_netlist_build = ( mkdir -p $(2) && printf '%s\n' $(filter-out $(TOP_BENCH_BANK_RTL),$(wildcard rtl/*.sv)) \
		rtl/models/*.sv $(KIT_RVT_MODELS) $(1) tb/journal_model_pkg.sv tb/journal_tb.sv > $(2)/files.f \
	&& $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		-Wno-PINMISSING --x-initial unique --x-assign unique -j 4 --top-module journal_tb --Mdir $(2)/obj -o bench \
		-f $(2)/files.f > $(2)/build.log 2>&1 )

# TOP BENCH, BUILT ONCE FOR MANY RUNS
# $(call top_bench_build,DIR,MODEL,OUTPUT_DIR) builds tb/journal_tb.sv with the reference model MODEL on the design's
# files under DIR (a bad copy, or . for the base) into OUTPUT_DIR/obj/bench, which runs from the project's root.
DESIGN_FILES = python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'
top_bench_build = ( mkdir -p $(3) && for pattern in $$($(DESIGN_FILES)); do ls $(1)/$$pattern || exit 1; done > $(3)/files.f \
	&& printf '%s\n' $(2) tb/journal_tb.sv $(1)/rtl/models/*.sv $(KIT_CELL_MODELS) >> $(3)/files.f \
	&& $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 6 --top-module journal_tb \
		--Mdir $(3)/obj -o bench -f $(3)/files.f > $(3)/build.log 2>&1 )

# $(call top_bench_run,OUTPUT_DIR,PLUSARGS,LOG) runs the bench built in OUTPUT_DIR once.
top_bench_run = $(1)/obj/bench $(2) > $(3) 2>&1

# $(call top_bench_sweep,OUTPUT_DIR,JOBS) runs each line of OUTPUT_DIR/runs.txt, a name and then the plusargs, on the
# bench built in OUTPUT_DIR, JOBS at a time, into OUTPUT_DIR/logs/NAME.log. The logs are judged afterwards.
top_bench_sweep = ( mkdir -p $(1)/logs && xargs -P $(2) -L 1 sh -c '$(1)/obj/bench "$$@" > $(1)/logs/$$0.log 2>&1; exit 0' \
	< $(1)/runs.txt )

# BANK BENCH OF RECORD
# $(call bank_bench_of_record,DIR,BENCH,OUTPUT_DIR,TEST,SEED) runs test TEST of BENCH (tb/bank_tb.sv, or
# the patched copy of a rehearsal) with +seed=SEED on the bank RTL under DIR (. for the base) and
# keeps its log in OUTPUT_DIR/TEST.log.
bank_bench_of_record = ( mkdir -p $(3) && printf '%s\n' $(addprefix $(1)/,$(BANK_SOURCES) rtl/models/fakeram_256x128.sv) > $(3)/files.f \
	&& printf '%s\n' $(KIT_CELL_MODELS) $(2) >> $(3)/files.f \
	&& $(POPPY) sim -f $(3)/files.f --top bank_tb +test=$(4) +seed=$(5) +period_ns=1.176 > $(3)/$(4).log 2>&1 )

# WRAPPER BENCH
# $(call wrapper_bench,DIR,OUTPUT_DIR) runs tests/cases/sram_wrapper_tb.sv on the two SRAM wrappers, their
# clock gate and macro models under DIR (a bad copy, or . for the base) with the kit's cells, and keeps its
# log in OUTPUT_DIR/run.log.
WRAPPER_BENCH_RTL = rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/models/fakeram_256x128.sv \
	rtl/models/fakeram_256x64.sv
wrapper_bench = ( mkdir -p $(2) && printf '%s\n' $(addprefix $(1)/,$(WRAPPER_BENCH_RTL)) > $(2)/files.f \
	&& printf '%s\n' $(KIT_CELL_MODELS) tests/cases/sram_wrapper_tb.sv >> $(2)/files.f \
	&& $(POPPY) sim -f $(2)/files.f --top sram_wrapper_tb +seed=1 > $(2)/run.log 2>&1 )
