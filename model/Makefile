# Murphi models of the miss, fault and invalidation protocol (rumur)

BUILD   ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300
RUMUR   ?= rumur
CC      ?= cc

MODELS := mtt_messages mtt_pipeline

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
CFLAGS      := -O2 -mcx16 -pthread

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A model that finds an error, runs out of time or crashes fails the target.
$(MODELS): %: $(BUILD)/%
	@echo "model $@: running (limit $(TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A3 "^State Space Explored" $(BUILD)/$@.log | tail -1; \
	if [ $$status -ne 0 ]; then \
	  grep -m5 -E "failed|violated|not hit|error" $(BUILD)/$@.log; \
	  echo "model $@: FAILED (exit $$status after $$((end - start)) s, log in $(BUILD)/$@.log)"; \
	  exit 1; \
	fi; \
	echo "model $@: passed in $$((end - start)) s"

clean:
	rm -rf $(BUILD)
