MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model

RUMUR ?= rumur
RUMUR_FLAGS := --threads 2 --pack-state off
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

MODEL_RUNS := insert_pipeline sweep_messages sweep_messages_two

MODEL_VARIANTS := \
	insert_pipeline:FORWARD_VALID_WORD \
	insert_pipeline:BYPASS_AFTER_DRAIN \
	insert_pipeline:RESERVE_PARTIAL \
	insert_pipeline:DRAIN_PIPELINE_ONLY \
	insert_pipeline:FORWARD_WRITE_CYCLE_ONLY \
	sweep_messages:ZERO_MASK_RETURNED \
	sweep_messages:EMPTY_SET_CREDIT \
	sweep_messages:BYPASS_TAKES_CREDIT \
	sweep_messages:FLUSH_WAITS_DRAIN \
	sweep_messages:REARM_EVERY_CYCLE

.PHONY: model model-variants

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-variants: $(foreach variant,$(MODEL_VARIANTS),$(MODEL_BUILD)/variants/$(subst :,-,$(variant)).caught)

# two partitions need every other size cut to 1 to finish inside the time limit
$(MODEL_BUILD)/sweep_messages_two.m: $(MODEL_SOURCE)/sweep_messages.m
	mkdir -p $(@D)
	sed -e 's/^  PARTITIONS: 1;/  PARTITIONS: 2;/' \
	    -e 's/^  SETS: 2;/  SETS: 1;/' \
	    -e 's/^  LINK_CREDITS: 2;/  LINK_CREDITS: 1;/' \
	    -e 's/^  PQ_CREDITS: 2;/  PQ_CREDITS: 1;/' \
	    -e 's/^  PIPELINE_DEPTH: 2;/  PIPELINE_DEPTH: 1;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 5

define MODEL_VARIANT
$(MODEL_BUILD)/variants/$(1)-$(2).m: $(MODEL_SOURCE)/$(1).m
	mkdir -p $$(@D)
	sed 's/^  $(2): true;/  $(2): false;/' $$< > $$@
	test "$$$$(diff $$< $$@ | grep -c '^>')" -eq 1
endef

$(foreach variant,$(MODEL_VARIANTS),$(eval $(call MODEL_VARIANT,$(word 1,$(subst :, ,$(variant))),$(word 2,$(subst :, ,$(variant))))))

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# a faulty variant must be found by the model's own properties, not by the stuck-state search
$(MODEL_BUILD)/variants/%.c: $(MODEL_BUILD)/variants/%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "^\s+[0-9]+ states, " $(MODEL_BUILD)/$*.log | sed 's/^\s*//' > $@
	@echo "$*: $$(cat $@)"

$(MODEL_BUILD)/variants/%.caught: $(MODEL_BUILD)/variants/%.verifier
	status=0; timeout $(MODEL_TIMEOUT) $< > $(@:.caught=.log) 2>&1 || status=$$?; test $$status -eq 1
	grep -m 1 -E "(failed|violated)" $(@:.caught=.log) | sed 's/^\s*//' > $@
	@echo "$*: $$(cat $@)"

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.m $(MODEL_BUILD)/variants/%.c
