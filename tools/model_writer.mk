# MODEL-WRITER CASE
# A small design, tests/cases/model_writer, timed by the router's shell and by OpenSTA (sta). Each
# writes its Liberty model, and the router's shell times both models again inside the same ports.
# It shows, at SS, how each writer's port slacks and clock insertion compare with the design's own
# timing; the results stand in tools/README.rst. It passes when all four sessions ran.
STA ?= sta
MODEL_CASE = build/model_writer
MODEL_CASE_SCRIPT = tests/cases/model_writer/case.tcl

.PHONY: model-writer-case

model-writer-case: $(PRODUCT_PLATFORM)/config.mk
	rm -rf $(MODEL_CASE)
	mkdir -p $(MODEL_CASE)
	for writer in laypnr sta; do \
		tool=$$([ $$writer = laypnr ] && echo $(LAYPNR) || echo $(STA)); \
		PLATFORM_DIR=$(PRODUCT_PLATFORM) CASE_SIDE=design CASE_MODEL=$(MODEL_CASE)/$$writer.lib \
			$$tool -no_splash -exit $(MODEL_CASE_SCRIPT) > $(MODEL_CASE)/$${writer}_design.log 2>&1 || exit 1; \
		PLATFORM_DIR=$(PRODUCT_PLATFORM) CASE_SIDE=model CASE_MODEL=$(MODEL_CASE)/$$writer.lib \
			$(LAYPNR) -no_splash -exit $(MODEL_CASE_SCRIPT) > $(MODEL_CASE)/$${writer}_model.log 2>&1 || exit 1; \
		[ $$(grep -c '^RESULT design' $(MODEL_CASE)/$${writer}_design.log) -eq 4 ] || { echo "$$writer: design results missing"; exit 1; }; \
		[ $$(grep -c '^RESULT model' $(MODEL_CASE)/$${writer}_model.log) -eq 4 ] || { echo "$$writer: model results missing"; exit 1; }; \
		echo "model written by $$writer:"; \
		paste -d' ' <(grep '^RESULT design' $(MODEL_CASE)/$${writer}_design.log | awk '{print "  "$$4" setup slack: design "$$5}') \
			<(grep '^RESULT model' $(MODEL_CASE)/$${writer}_model.log | awk '{print "ps, model "$$5" ps"}'); \
		echo "  max clock tree path (first value): $$(grep -A3 max_clock_tree_path $(MODEL_CASE)/$$writer.lib \
			| grep -o 'values("[-0-9.]*' | head -1 | cut -d'"' -f2) ps"; \
	done
	grep -E '^ +[0-9.]+ +[0-9.]+ latency' $(MODEL_CASE)/laypnr_design.log | head -1 \
		| awk '{print "design: clock latency "$$1" to "$$2" ps, the block'"'"'s own tree included"}'
