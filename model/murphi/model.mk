# PROTOCOL MODELS

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := pm_message pm_pipeline
MODEL_THREADS := 2
MODEL_CC ?= gcc

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, or runs past five minutes, fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.run 2>&1 || { tail -60 $@.run; exit 1; }
	grep -q 'No error found' $@.run
	grep -A2 'State Space Explored' $@.run
	mv $@.run $@
