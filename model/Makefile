SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

MODEL_DIR := model
MODEL_BUILD := build/model
RUMUR := rumur
THREADS := 4

.PHONY: all messages pipeline pipeline-small-log
.DELETE_ON_ERROR:

all: messages pipeline pipeline-small-log

messages: $(MODEL_BUILD)/frb_messages.log
pipeline: $(MODEL_BUILD)/frb_pipeline.log
pipeline-small-log: $(MODEL_BUILD)/frb_pipeline_log2.log

$(MODEL_BUILD):
	mkdir -p $@

# The message model ends with a state where no rule but "idle" is enabled.
$(MODEL_BUILD)/frb_messages.c: $(MODEL_DIR)/frb_messages.m | $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# The pipeline model always has a clock cycle to take, so its drain check stands in for deadlock detection.
$(MODEL_BUILD)/frb_pipeline.c: $(MODEL_DIR)/frb_pipeline.m | $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

# Same pipeline with a two-entry log, so that requests outnumber entries and the slot request is tested.
$(MODEL_BUILD)/frb_pipeline_log2.m: $(MODEL_DIR)/frb_pipeline.m | $(MODEL_BUILD)
	sed 's/^  ENTRY_COUNT   : 4;/  ENTRY_COUNT   : 2;/' $< > $@
	grep -q '^  ENTRY_COUNT   : 2;' $@

$(MODEL_BUILD)/frb_pipeline_log2.c: $(MODEL_BUILD)/frb_pipeline_log2.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	( time ./$< ) 2>&1 | grep -v '^	 thread' | tee $@
	grep -q 'No error found' $@
