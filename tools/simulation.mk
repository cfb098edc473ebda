POPPY ?= poppy
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# FOUR-STATE RESET CHECK
# $(call four_state,OUTPUT_DIR,EXTRA_PLUSARGS) runs the check in four states and keeps its log.
four_state = ( mkdir -p $(1) && ls rtl/*.sv rtl/models/*.sv > $(1)/files.f && printf '%s\n' $(KIT_CELL_MODELS) >> $(1)/files.f \
	&& echo tb/xcheck_tb.sv >> $(1)/files.f \
	&& $(POPPY) sim -f $(1)/files.f --top xcheck_tb --seed 1 $(2) > $(1)/run.log 2>&1 )

# BANK BENCH OF THE BANK REHEARSAL
# $(call bank_bench,DIR,OUTPUT_DIR) runs the bank-level bench tests/cases/eco_bank_ready_tb.sv on the
# bank RTL under DIR (a rehearsal copy, or . for the base) and keeps its log in OUTPUT_DIR/run.log.
bank_bench = ( mkdir -p $(2) && printf '%s\n' $(addprefix $(1)/,$(BANK_SOURCES) rtl/models/fakeram_256x128.sv) > $(2)/files.f \
	&& printf '%s\n' $(KIT_CELL_MODELS) tests/cases/eco_bank_ready_tb.sv >> $(2)/files.f \
	&& $(POPPY) sim -f $(2)/files.f --top eco_bank_ready_tb +period_ns=1.176 > $(2)/run.log 2>&1 )

# BANK BENCH ON THE BANK'S PORTS
# $(call bank_ports_bench,DIR,OUTPUT_DIR,TEST,SEED) runs test TEST of tests/cases/bank_ports_tb.sv with
# +seed=SEED on the bank RTL under DIR (. for the base) and keeps its log in OUTPUT_DIR/TEST.log.
bank_ports_bench = ( mkdir -p $(2) && printf '%s\n' $(addprefix $(1)/,$(BANK_SOURCES) rtl/models/fakeram_256x128.sv) > $(2)/files.f \
	&& printf '%s\n' $(KIT_CELL_MODELS) tests/cases/bank_ports_tb.sv >> $(2)/files.f \
	&& $(POPPY) sim -f $(2)/files.f --top bank_ports_tb +test=$(3) +seed=$(4) +period_ns=1.176 > $(2)/$(3).log 2>&1 )
