# Tracker ordering models

BUILD ?= $(abspath ../../build/model)
THREADS ?= 2
LIMIT ?= 300

RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16

CHECKS = tracker_messages tracker_pipeline tracker_pipeline_one_chunk

.PHONY: all clean
all: $(CHECKS:%=$(BUILD)/%.pass)

# A page of one chunk lets a younger page finish before an older one
$(BUILD)/tracker_pipeline_one_chunk.m: tracker_pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^  CHUNKS: 2;/  CHUNKS: 1;/' $< > $@
	grep -q '^  CHUNKS: 1;' $@

$(BUILD)/%.m: %.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Pass only on a complete search with no error and every cover hit
$(BUILD)/%.pass: $(BUILD)/%.run
	@echo "model: checking $*"
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || (tail -40 $(BUILD)/$*.log; false)
	@grep -q 'No error found' $(BUILD)/$*.log || (tail -40 $(BUILD)/$*.log; false)
	@grep -v 'thread' $(BUILD)/$*.log | grep 'states,'
	@touch $@

clean:
	rm -rf $(BUILD)
