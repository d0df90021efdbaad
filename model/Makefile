# Murphi models of the tracker entry protocol (rumur), run outside CI

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIMEOUT ?= 300
BUILD ?= ../build/model
MODELS = entry_messages entry_update

.PHONY: all check-broken clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.bin

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: protocol/%.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A verdict other than "No error found" fails, and so do an unhit cover and a time-out
$(BUILD)/%.log: $(BUILD)/%.bin FORCE
	timeout $(TIMEOUT) $< > $@.tmp 2>&1 || { grep -v "explored\|proved" $@.tmp | head -80; rm -f $@; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@grep "states, .*rules fired in" $@

FORCE:

# Known faults of the protocol put back into the models. Each must be caught with the
# named failure, so a model that has gone blind fails this target.
check-broken:
	mkdir -p $(BUILD)/broken
	sed 's/      entry\[e\].state := RD_LATE;/      free_entry(e);/' \
	  protocol/entry_messages.m > $(BUILD)/broken/late_answer_frees.m
	sed 's/ & !(write_alloc.valid & write_side = read_side) then/ then/' \
	  protocol/entry_update.m > $(BUILD)/broken/shared_free_index.m
	! cmp -s protocol/entry_messages.m $(BUILD)/broken/late_answer_frees.m
	! cmp -s protocol/entry_update.m $(BUILD)/broken/shared_free_index.m
	cd $(BUILD)/broken && for model in late_answer_frees shared_free_index; do \
	  $(RUMUR) --threads $(THREADS) --output $$model.c $$model.m && \
	  $(CC) -O2 -mcx16 -o $$model.bin $$model.c -lpthread || exit 1; \
	  if timeout $(TIMEOUT) ./$$model.bin > $$model.log 2>&1; then echo "$$model: fault not caught"; exit 1; fi; \
	done
	grep -q 'invariant "a host tag is held by one entry" failed' $(BUILD)/broken/late_answer_frees.log
	grep -q 'one entry allocated twice in a cycle' $(BUILD)/broken/shared_free_index.log
	@echo "check-broken: both faults caught"

clean:
	rm -rf $(BUILD)
