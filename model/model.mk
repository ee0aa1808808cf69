# Protocol models, checked with rumur (in CI, with a broken copy that must fail)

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

# A broken copy of the message model, whose acknowledge invariant no longer
# allows a translation of the acknowledged generation itself: the checker must
# report that invariant, so a run that finds nothing cannot pass unseen.
.PHONY: model-broken
model-broken:
	mkdir -p $(MODEL_BUILD)/broken
	sed 's/small\[s\].vgen >= vfloor\[pte_of/small[s].vgen > vfloor[pte_of/' model/stlb_messages.m \
	  > $(MODEL_BUILD)/broken/stlb_messages.m
	! cmp -s model/stlb_messages.m $(MODEL_BUILD)/broken/stlb_messages.m
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/broken/stlb_messages.c \
	  $(MODEL_BUILD)/broken/stlb_messages.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/broken/stlb_messages.verifier $(MODEL_BUILD)/broken/stlb_messages.c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/broken/stlb_messages.verifier > $(MODEL_BUILD)/broken/stlb_messages.log 2>&1
	grep -q 'invariant "no stale translation after an acknowledge" failed' $(MODEL_BUILD)/broken/stlb_messages.log
