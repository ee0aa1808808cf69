# Protocol models, checked with rumur outside CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := stlb_messages stlb_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error; a time-out or a log without the
# closing line fails as well, so a partial run never passes.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.partial 2>&1 || { tail -40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial || { tail -40 $@.partial; exit 1; }
	grep -A2 "^State Space Explored" $@.partial | tail -1
	mv $@.partial $@
