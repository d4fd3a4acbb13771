# Protocol models

BUILD ?= build
MODEL_DIR := model
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := rtr_messages rtr_alloc_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# Generate the checker's C source without rumur's own deadlock check,
# because the environment rules are always enabled. Each model carries its
# own deadlock invariant instead.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -std=c11 -o $@ $< -lpthread

# Run each checker, keep its report, and fail on an error, a crash or the
# time limit. A pass must also print the checker's own closing line.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) stdbuf -oL $< > $@.tmp 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v "states explored in" $@.tmp > $@.report; \
	echo "run time: $$((end - start)) s, exit status $$status" >> $@.report; \
	tail -n 12 $@.report; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed, trace in $@.tmp"; exit 1; fi; \
	if ! grep -q "No error found" $@.tmp; then echo "model: $* printed no result"; exit 1; fi; \
	mv $@.tmp $@
