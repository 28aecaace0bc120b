MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES := protocol pipeline

# Each fault undoes one ordering fix and must give a counterexample.
MODEL_FAULTS := \
  protocol.LINGER.false \
  protocol.CHECK_PORT_LINE.false \
  protocol.L2_REFRESH.false \
  pipeline.FORWARD_DEPTH.1 \
  pipeline.FORWARD_PER_TABLE.false \
  pipeline.FULL_QUEUE_TAKES_SLOT.false \
  pipeline.COMMIT_BYPASS.false \
  pipeline.READY_COUNTS_PORT.false \
  pipeline.CREDIT_PULSES_COUNTED.false

.PHONY: model model-faults

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault-%.log)

$(MODEL_BUILD):
	mkdir -p $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	grep -A3 'State Space Explored' $@.part
	mv $@.part $@

# SEEDED FAULTS
$(MODEL_BUILD)/fault-%.log: $(MODEL_NAMES:%=$(MODEL_DIR)/%.m) | $(MODEL_BUILD)
	set -e; set -- $(subst ., ,$*); \
	sed 's/^\(  '$$2':\) [^;]*;/\1 '$$3';/' $(MODEL_DIR)/$$1.m > $(MODEL_BUILD)/fault-$*.m; \
	grep -q '^  '$$2': '$$3';' $(MODEL_BUILD)/fault-$*.m; \
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/fault-$*.c $(MODEL_BUILD)/fault-$*.m; \
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/fault-$*.bin $(MODEL_BUILD)/fault-$*.c -lpthread; \
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault-$*.bin > $@.part 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $@.part; then \
	  echo "$*: no counterexample (exit $$status)"; exit 1; \
	fi; \
	grep -m1 'liveness property' $@.part || grep -A2 'error trace for the error' $@.part | tail -n 1; \
	mv $@.part $@
