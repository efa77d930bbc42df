RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_BUILD ?= build/murphi
MODEL_SECONDS ?= 300
MODEL_NAMES := ccl_messages ccl_pipeline

.PHONY: model $(MODEL_NAMES:%=model-%)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads 1 --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O3 -mcx16 -o $@ $< -lpthread

# a run that errors, times out or ends without the verdict fails
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	tail -n 12 $(MODEL_BUILD)/$*.log; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log
