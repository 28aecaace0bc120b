SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD ?= build
THREADS ?= 2

# DESIGN
design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL := $(call design," ".join(d["files"]))
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
PERIOD_NS := $(call design,"%g" % d["clocks"][0]["period_ns"])
SIGNOFF_CONFIG = signoff/ragwort_dbp.toml
SIGNOFF_BIST_CONFIG = signoff/ragwort_dbp_bist.toml

# Each stage's stamp holds a hash of its inputs' content and settings, and is rewritten only
# when that changes. build/ is kept across checkouts, which give every source a new date.
define content_hash
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "$@: no inputs"; exit 1; }
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# LAYOUT
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_CI_TARGET ?= layout-placed
LAYOUT_FULL_TARGET ?= layout-final
PLACED_DEF ?= $(LAYOUT_DIR)/detail_place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/detail_place.v
FLOORPLAN_CHECK ?= $(MAKE) layout-check

include tools/tools.mk
-include tools/layout.mk
-include flow/flow.mk
-include tools/checks.mk

# BENCH
# The runs follow sign-off's, with unknowns drawn at random from seed 1. Sign-off models the
# kit cells that the RTL instantiates from their Liberty, and this bench takes the
# clock-gate model in tb/cells instead.
BENCH_DIR = $(BUILD)/testbench
BENCH_CELLS = $(wildcard tb/cells/*.sv)
VERILATOR ?= verilator

$(BENCH_DIR)/inputs.hash: FORCE
	$(call content_hash,$(RTL) $(BENCH_CELLS) $(BENCH_FILES) design.json,$(shell $(VERILATOR) --version))

$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.hash
	rm -rf $(BENCH_DIR)/obj
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o bench $(RTL) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
	  failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    timeout 300 $(BENCH_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	      echo "PASS  $$name"; \
	    else \
	      echo "FAIL  $$name (exit $$status)"; tail -5 $$log; failed=1; \
	    fi; \
	  done; \
	  exit $$failed; }
	touch $@

# TARGETS
bench: $(BENCH_DIR)/passed

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/equivalent

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/so_bench
	$(MAKE) $(LAYOUT_CI_TARGET)
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(BUILD)/ci/equiv
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/ci/so_early
	$(FLOORPLAN_CHECK)

# The whole sign-off run, the power and IR drop with every BIST engine running, the
# project's own checks and the hand-off views. Each runs even when one before it fails.
signoff:
	$(MAKE) $(LAYOUT_FULL_TARGET)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(SIGNOFF_BIST_CONFIG) --only power,ir --out $(BUILD)/signoff_bist || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

model:
	@test -f model/model.mk || { echo "model/model.mk is missing"; exit 1; }
	$(MAKE) -f model/model.mk

# LEARNING TIME
# One PC streaming through fresh lines from reset, consecutive or scattered, at several thresholds
# (design review R29).
# A measurement outside sign-off: it prints the figures of runs/learning_time.rst. The bad case
# writes a THRESHOLD that the register cannot hold, and the run must fail.
LEARNING_DIR = $(BUILD)/learning
LEARNING_FILES = tb/models/dbp_fault_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
  tb/models/fakeregfile_64x64.sv tb/learning_tb.sv
LEARNING_THRESHOLDS = 8 6 4 3
LEARNING_MB = 48

$(LEARNING_DIR)/inputs.hash: FORCE
	$(call content_hash,$(RTL) $(BENCH_CELLS) $(LEARNING_FILES),$(shell $(VERILATOR) --version))

$(LEARNING_DIR)/obj/learning: $(LEARNING_DIR)/inputs.hash
	rm -rf $(LEARNING_DIR)/obj
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module learning_tb -Mdir $(LEARNING_DIR)/obj -o learning $(RTL) $(BENCH_CELLS) $(LEARNING_FILES) \
	  > $(LEARNING_DIR)/build.log 2>&1 \
	  || { tail -30 $(LEARNING_DIR)/build.log; exit 1; }

learning: $(LEARNING_DIR)/obj/learning
	@rm -f $(LEARNING_DIR)/learning.txt
	@for order in consecutive scattered; do \
	  for t in $(LEARNING_THRESHOLDS); do \
	    log=$(LEARNING_DIR)/$${order}_$$t.log; \
	    timeout 300 $(LEARNING_DIR)/obj/learning +verilator+seed+1 +threshold=$$t +mb=$(LEARNING_MB) \
	      $$( [ $$order = scattered ] && echo +scattered ) < /dev/null > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || grep -q 'LEARNING FAIL\|%Error' $$log || ! grep -qx 'LEARNING DONE' $$log; then \
	      tail -5 $$log; echo "learning: FAIL at threshold $$t, $$order lines (exit $$status)"; exit 1; \
	    fi; \
	    grep '^LEARNING threshold' $$log >> $(LEARNING_DIR)/learning.txt; \
	  done; \
	done
	@grep 'summary' $(LEARNING_DIR)/learning.txt
	@echo "learning: $(LEARNING_DIR)/learning.txt"

learning-bad: $(LEARNING_DIR)/obj/learning
	@log=$(LEARNING_DIR)/bad.log; \
	timeout 300 $(LEARNING_DIR)/obj/learning +verilator+seed+1 +threshold=16 +mb=1 < /dev/null > $$log 2>&1; \
	if grep -q 'LEARNING FAIL: THRESHOLD reads' $$log && ! grep -qx 'LEARNING DONE' $$log; then \
	  grep -m1 'LEARNING FAIL' $$log; echo "learning-bad: PASS (the run failed on a THRESHOLD of 16)"; \
	else \
	  tail -5 $$log; echo "learning-bad: FAIL (the run did not fail on a THRESHOLD of 16)"; exit 1; \
	fi

# The chain table of the test document comes from the layout's stitch report, not the RTL.
scan-table:
	python3 checks/scan_table.py $(LAYOUT_DIR)/reports/scan_chains.tsv doc/scan_chains.rst

FORCE:

.PHONY: bench synth equiv ci signoff model scan-table learning learning-bad FORCE
