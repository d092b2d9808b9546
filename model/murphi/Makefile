# Model checking of the lane cache protocol with rumur

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../../build/model

CHECKERS := dms_messages dms_messages_q3 dms_pipeline

.PHONY: model clean

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(CHECKERS)))

$(BUILD):
	mkdir -p $@

# The message model is checked again with three fetches in flight, which
# is the smallest size at which a replay can lose its slot.
$(BUILD)/dms_messages_q3.m: dms_messages.m | $(BUILD)
	sed 's/^  Q: 2;$$/  Q: 3;/' $< > $@
	grep -q '^  Q: 3;$$' $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	/usr/bin/env time -f "$*: %e s, %M KB" -o $@.time $< > $@.tmp
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	tail -n 3 $@ | grep states
	cat $@.time

clean:
	rm -rf $(BUILD)
