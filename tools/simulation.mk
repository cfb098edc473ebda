POPPY ?= poppy
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# FOUR-STATE RESET CHECK
# $(call four_state,OUTPUT_DIR,EXTRA_PLUSARGS) runs the check in four states and keeps its log.
four_state = ( mkdir -p $(1) && ls rtl/*.sv rtl/models/*.sv > $(1)/files.f && printf '%s\n' $(KIT_CELL_MODELS) >> $(1)/files.f \
	&& echo tb/xcheck_tb.sv >> $(1)/files.f \
	&& $(POPPY) sim -f $(1)/files.f --top xcheck_tb --seed 1 $(2) > $(1)/run.log 2>&1 )
