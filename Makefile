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
include eco/eco.mk
include eco/coverage.mk
include eco/coverage_layout.mk
include eco/observe.mk
include eco/results.mk
include eco/observe_layout.mk
include eco/results_layout.mk
include atpg/atpg.mk
include atpg/capture_ir.mk
-include tools/patterns.mk
-include tools/faults.mk
include tests/proofs/proofs.mk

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

# HOLD LENGTH BAD CASE
# The bist test must fail on a controller whose wait before the engines' start is inverted,
# since the engines then start four cycles early and dl_ready is low for four cycles less.
BENCH_HOLD_BAD = $(BUILD)/testbench_hold_bad

bench-hold-bad:
	rm -rf $(BENCH_HOLD_BAD)
	mkdir -p $(BENCH_HOLD_BAD)
	sed 's/else if (!wait_count\[2\])/else if (!(!wait_count[2]))/' rtl/dbp_mbist.sv > $(BENCH_HOLD_BAD)/dbp_mbist.sv
	@test "$$(diff rtl/dbp_mbist.sv $(BENCH_HOLD_BAD)/dbp_mbist.sv | grep -c '^>')" -eq 1
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_HOLD_BAD)/obj -o bench \
	  $(patsubst rtl/dbp_mbist.sv,$(BENCH_HOLD_BAD)/dbp_mbist.sv,$(RTL)) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_HOLD_BAD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_HOLD_BAD)/build.log; exit 1; }
	timeout 300 $(BENCH_HOLD_BAD)/obj/bench +verilator+seed+1 +test=bist +period_ns=$(PERIOD_NS) \
	  < /dev/null > $(BENCH_HOLD_BAD)/bist.log 2>&1; echo "exit $$?" >> $(BENCH_HOLD_BAD)/bist.log
	@if grep -q '^BENCH PASS' $(BENCH_HOLD_BAD)/bist.log; then \
	  echo "bench-hold-bad: FAIL (the bist test passed with the short wait)"; exit 1; \
	elif grep -q '^BENCH FAIL bist .*dl_ready low for 1286 cycles in a run of MASK 01 on an empty buffer, expected 1290' $(BENCH_HOLD_BAD)/bist.log; then \
	  grep -m1 '^BENCH FAIL bist .*dl_ready low' $(BENCH_HOLD_BAD)/bist.log; \
	  echo "bench-hold-bad: PASS (the test caught the short hold)"; \
	else \
	  tail -5 $(BENCH_HOLD_BAD)/bist.log; echo "bench-hold-bad: FAIL (the test failed for another reason)"; exit 1; \
	fi

.PHONY: bench-hold-bad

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
	$(MAKE) eco4-synth
	signoff run $(ECO4_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/so_eco4_bench
	$(MAKE) equiv RTL="$(ECO4_RTL)" SYNTH_DIR=$(ECO4_DIR)/synth EQUIV_DIR=$(BUILD)/ci/equiv_eco4
	$(MAKE) eco3-flops $(RELEASE15_FLOPS)
	$(MAKE) eco4-testpoints
	$(MAKE) learning-short
	$(MAKE) atpg-ci

# Release 1.5: the chain of layouts (release 1.0, the release 1.1 ECO, the coverage ECO of
# release 1.3, the last base-layer ECO of release 1.4 and the metal change on it), then the
# whole sign-off run of the metal change, its power and IR drop with every BIST engine running,
# the checks of the ECOs' cell lists and of the metal plan, the proofs of the surviving mutants,
# the observation points' checks and proofs, the test point run on the final netlist, the
# project's own checks on the layout, the path table, the hand-off views with the production
# patterns, and the checks of the patterns. Each runs even when one before it fails.
RELEASE15_TEST_POINTS = TEST_POINTS_NETLIST=$(ECO4_DIR)/layout/final.v \
  TEST_POINTS_CHAINS=$(ECO4_DIR)/layout/reports/scan_chains.tsv TEST_POINTS_WORK=$(ECO4_DIR)/checks/test_points
RELEASE15_FLOPS = ECO3_REGISTERS=$(ECO4_DIR)/synth/reports/registers.tsv ECO3_FLOP_LIST=$(ECO4_DIR)/observe_flops.txt

signoff:
	$(MAKE) $(LAYOUT_FULL_TARGET)
	$(MAKE) eco-layout
	$(MAKE) eco2-layout
	$(MAKE) eco3-layout
	$(MAKE) eco4-layout
	status=0; \
	signoff run $(ECO4_CONFIG) || status=1; \
	signoff run $(ECO4_BIST_CONFIG) --only power,ir --out $(BUILD)/signoff_eco4_bist || status=1; \
	$(MAKE) eco-frozen-check || status=1; \
	$(MAKE) eco2-frozen-check || status=1; \
	$(MAKE) eco3-frozen-check eco3-frozen-check-bad || status=1; \
	$(MAKE) eco4-metal-plan-bad eco4-results-bad bench-hold-bad || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	$(MAKE) eco4-synth && $(MAKE) eco3-flops $(RELEASE15_FLOPS) || status=1; \
	$(MAKE) eco3-flops-bad || status=1; \
	$(MAKE) eco4-testpoints eco4-testpoints-bad || status=1; \
	$(MAKE) eco4-equiv eco4-equiv-bad || status=1; \
	$(MAKE) check-test-points check-test-points-bad $(RELEASE15_TEST_POINTS) || status=1; \
	$(MAKE) eco4-checks || status=1; \
	$(MAKE) eco4-paths || status=1; \
	$(MAKE) eco4-views || status=1; \
	$(MAKE) atpg-checks || status=1; \
	exit $$status

# Release 1.4 as it was signed off, on the last base-layer ECO's layout, with its own patterns
RELEASE14_TEST_POINTS = TEST_POINTS_NETLIST=$(ECO3_DIR)/layout/final.v \
  TEST_POINTS_CHAINS=$(ECO3_DIR)/layout/reports/scan_chains.tsv TEST_POINTS_WORK=$(ECO3_DIR)/checks/test_points
RELEASE14_PROOFS = PROOFS_RTL=$(ECO3_SRC)/rtl PROOFS_DESIGN=$(ECO3_DESIGN)

signoff-release14:
	$(MAKE) $(LAYOUT_FULL_TARGET)
	$(MAKE) eco-layout
	$(MAKE) eco2-layout
	$(MAKE) eco3-layout
	status=0; \
	signoff run $(ECO3_CONFIG) || status=1; \
	signoff run $(ECO3_BIST_CONFIG) --only power,ir --out $(BUILD)/signoff_eco3_bist || status=1; \
	$(MAKE) eco-frozen-check || status=1; \
	$(MAKE) eco2-frozen-check || status=1; \
	$(MAKE) eco3-frozen-check eco3-frozen-check-bad || status=1; \
	$(MAKE) mutant-proofs $(RELEASE14_PROOFS) || status=1; \
	$(MAKE) eco3-flops eco3-flops-bad || status=1; \
	$(MAKE) eco3-testpoints eco3-testpoints-bad || status=1; \
	$(MAKE) eco3-equiv eco3-equiv-bad eco3-equiv-layout || status=1; \
	$(MAKE) check-test-points check-test-points-bad $(RELEASE14_TEST_POINTS) || status=1; \
	$(MAKE) eco3-checks || status=1; \
	$(MAKE) eco3-paths || status=1; \
	$(MAKE) eco3-views || status=1; \
	$(MAKE) $(RELEASE14_ATPG) atpg-checks || status=1; \
	exit $$status

# Release 1.3 as it was signed off, on the coverage ECO's layout. Releases 1.2 and 1.3 proved
# the surviving mutants on release 1.1's sources.
RELEASE11_PROOFS = PROOFS_RTL=$(ECO_SRC)/rtl PROOFS_DESIGN=$(ECO_DESIGN)

signoff-release13:
	$(MAKE) $(LAYOUT_FULL_TARGET)
	$(MAKE) eco-layout
	$(MAKE) eco2-layout
	status=0; \
	signoff run $(ECO2_CONFIG) || status=1; \
	signoff run $(ECO2_BIST_CONFIG) --only power,ir --out $(BUILD)/signoff_eco2_bist || status=1; \
	$(MAKE) eco-frozen-check || status=1; \
	$(MAKE) eco2-frozen-check eco2-frozen-check-bad || status=1; \
	$(MAKE) mutant-proofs $(RELEASE11_PROOFS) || status=1; \
	$(MAKE) eco2-flops eco2-flops-bad || status=1; \
	$(MAKE) eco2-testpoints eco2-testpoints-bad || status=1; \
	$(MAKE) eco2-equiv eco2-equiv-bad || status=1; \
	$(MAKE) check-test-points check-test-points-bad || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) eco2-paths || status=1; \
	$(MAKE) $(RELEASE13_ATPG) eco2-views || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) $(RELEASE13_ATPG) ATPG_CHECKS="$(RELEASE13_CHECKS)" atpg-checks || status=1; \
	exit $$status

# Release 1.2 as it was signed off: release 1.1's layout, views and production patterns
signoff-release12:
	$(MAKE) $(LAYOUT_FULL_TARGET)
	$(MAKE) eco-layout
	status=0; \
	signoff run $(ECO_CONFIG) || status=1; \
	signoff run $(ECO_BIST_CONFIG) --only power,ir --out $(BUILD)/signoff_eco_bist || status=1; \
	$(MAKE) eco-frozen-check || status=1; \
	$(MAKE) mutant-proofs $(RELEASE11_PROOFS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) $(RELEASE12_ATPG) ATPG_CHECKS="$(RELEASE12_CHECKS)" atpg-checks || status=1; \
	exit $$status

# Release 1.0 as it was signed off, on its own layout
signoff-release10:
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
# The four prediction targets of the plan (section Prediction targets), measured by
# tb/learning_tb.sv, one simulation a run (design review R29, R35 to R38, R40, R42, R44).
# A measurement outside sign-off. Each run prints one line a figure,
#   LEARNING target <n> threshold <t> ... PASS|MISS
# and ends with LEARNING PASS or LEARNING FAIL (nonzero exit) on a miss or a bench error.
# - learning: every run on the release 1.1 RTL (LEARNING_RTL, the patched copy of eco/) at the
#   reset THRESHOLD, which must read 5; fails on any miss. A target 3 run streams target 1's
#   lines first and prints the figures of both, so it stands for the target 1 run as well.
# - learning-release10: the same runs on the release 1.0 RTL with THRESHOLD written to 5, so
#   that only the indices differ; it prints every figure and passes only when target 1 misses.
# - learning-thresholds: the same runs on the release 1.1 RTL at THRESHOLD 3, 4, 6 and 8, a
#   study for the record that does not fail on a missed target. It still fails on a crash, a
#   time-out, a bench error or a missing verdict line.
# - learning-short: the CI form, see its comment.
# - learning-bad: two bad inputs that the bench must be seen to fail on.
# Runs go four at a time. Summaries with every figure go to $(LEARNING_DIR)/*.txt.
LEARNING_DIR = $(BUILD)/learning
LEARNING_RTL ?= $(ECO_RTL)
LEARNING_FILES = tb/models/dbp_fault_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
  tb/models/fakeregfile_64x64.sv tb/learning_tb.sv
LEARNING_THRESHOLDS = 3 4 6 8
LEARNING_TIMEOUT = 600
# One run a word, name/plusargs with the plusargs joined by ':'. Start addresses are line
# addresses: 1,055 MB and 559 MB lie 1 MB below a boundary of table 1 and of table 2, 1,165 MB
# 19 MB below one. Target 2 scatters over the 1 GB at 4 GB. Target 4 streams from 1,165 MB with
# the working set at 640 MB.
LEARNING_RUNS = t1t3_1055mb/+target=3:+base=107c000 t1t3_559mb/+target=3:+base=8bc000 \
  t1t3_1165mb/+target=3:+base=1234000 t2/+target=2:+base=4000000 \
  t4_together/+target=4:+case=together t4_ahead/+target=4:+case=ahead

# $(call learning_build,directory,RTL files)
define learning_build
	rm -rf $(1)/obj
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module learning_tb -Mdir $(1)/obj -o learning $(2) $(BENCH_CELLS) $(LEARNING_FILES) \
	  > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
endef

# $(call learning_runs,binary,log directory,runs,extra plusargs,summary file)
# Runs four at a time and writes one status line a run to the log directory's status.txt:
# PASS, MISS (a missed target, no bench error), ERROR (a bench error), TIMEOUT or CRASH (no
# verdict line, or an exit status that does not match it). The summary gets every figure.
define learning_runs
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(3) | xargs -P 4 -n 1 bash -c ' \
	  name=$${1%%/*}; args=$${1#*/}; log=$(2)/$$name.log; start=$$(date +%s); \
	  timeout $(LEARNING_TIMEOUT) $(1) +verilator+seed+1 $${args//:/ } $(4) < /dev/null > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -x "LEARNING PASS\|LEARNING FAIL" $$log | tail -n 1); \
	  if [ $$status -eq 124 ]; then result=TIMEOUT; \
	  elif [ -z "$$verdict" ]; then result=CRASH; \
	  elif grep -q "^LEARNING ERROR" $$log; then result=ERROR; \
	  elif [ "$$verdict" = "LEARNING PASS" ] && [ $$status -eq 0 ]; then result=PASS; \
	  elif [ "$$verdict" = "LEARNING FAIL" ] && [ $$status -ne 0 ] && grep -q "^LEARNING target .* MISS$$" $$log; then result=MISS; \
	  else result=CRASH; fi; \
	  echo "$$result $$name (exit $$status, $$seconds s)" | tee -a $(2)/status.txt; \
	  if [ $$result = TIMEOUT ] || [ $$result = CRASH ] || [ $$result = ERROR ]; then tail -5 $$log; fi' learning_run
	@for run in $(3); do \
	  log=$(2)/$${run%%/*}.log; echo "# $${run%%/*}: $$(grep -m1 " $${run%%/*} " $(2)/status.txt)"; \
	  grep -h "^LEARNING \(threshold\|target\|counters\|ERROR\)" $$log || true; \
	done > $(5)
	@grep "^LEARNING target" $(5) || true
	@echo "summary: $(5)"
endef

$(LEARNING_DIR)/inputs.hash: $(ECO_DESIGN) FORCE
	$(call content_hash,$(LEARNING_RTL) $(BENCH_CELLS) $(LEARNING_FILES),$(shell $(VERILATOR) --version))

$(LEARNING_DIR)/obj/learning: $(LEARNING_DIR)/inputs.hash
	$(call learning_build,$(LEARNING_DIR),$(LEARNING_RTL))

$(LEARNING_DIR)/release10/inputs.hash: FORCE
	$(call content_hash,$(RTL) $(BENCH_CELLS) $(LEARNING_FILES),$(shell $(VERILATOR) --version))

$(LEARNING_DIR)/release10/obj/learning: $(LEARNING_DIR)/release10/inputs.hash
	$(call learning_build,$(LEARNING_DIR)/release10,$(RTL))

learning: $(LEARNING_DIR)/obj/learning
	$(call learning_runs,$<,$(LEARNING_DIR)/reset,$(LEARNING_RUNS),,$(LEARNING_DIR)/learning.txt)
	@n=$$(grep -c "^LEARNING threshold 5 reset " $(LEARNING_DIR)/learning.txt); \
	if [ "$$n" -ne $(words $(LEARNING_RUNS)) ]; then echo "learning: FAIL (THRESHOLD did not read 5 at reset in every run)"; exit 1; fi
	@if grep -qv '^PASS ' $(LEARNING_DIR)/reset/status.txt; then \
	  grep -v '^PASS ' $(LEARNING_DIR)/reset/status.txt; echo "learning: FAIL"; exit 1; fi
	@echo "learning: PASS ($(words $(LEARNING_RUNS)) runs)"

learning-release10: $(LEARNING_DIR)/release10/obj/learning
	$(call learning_runs,$<,$(LEARNING_DIR)/release10/runs,$(LEARNING_RUNS),+threshold=5,$(LEARNING_DIR)/release10.txt)
	@if grep -qv '^PASS \|^MISS ' $(LEARNING_DIR)/release10/runs/status.txt; then \
	  grep -v '^PASS \|^MISS ' $(LEARNING_DIR)/release10/runs/status.txt; echo "learning-release10: FAIL (a run broke)"; exit 1; fi
	@if grep -q '^LEARNING target 1 .* MISS$$' $(LEARNING_DIR)/release10.txt; then \
	  echo "learning-release10: PASS (release 1.0 misses target 1 at THRESHOLD 5)"; \
	else \
	  echo "learning-release10: FAIL (release 1.0 did not miss target 1)"; exit 1; \
	fi

learning-thresholds: $(LEARNING_DIR)/obj/learning
	$(call learning_runs,$<,$(LEARNING_DIR)/thresholds,$(foreach t,$(LEARNING_THRESHOLDS),$(addsuffix :+threshold=$(t),$(addprefix th$(t)_,$(LEARNING_RUNS)))),,$(LEARNING_DIR)/thresholds.txt)
	@if grep -qv '^PASS \|^MISS ' $(LEARNING_DIR)/thresholds/status.txt; then \
	  grep -v '^PASS \|^MISS ' $(LEARNING_DIR)/thresholds/status.txt; echo "learning-thresholds: FAIL (a run broke)"; exit 1; fi
	@echo "learning-thresholds: done, $$(grep -c '^MISS ' $(LEARNING_DIR)/thresholds/status.txt) runs with a missed target (not a failure)"

# The CI form, a few seconds of simulation: target 1 from 1,055 MB (1 MB below a boundary of
# table 1) to MB 8, and target 4 with the stream ahead to 12 MB past the working set's start,
# each failing on a miss of the same bounds over the shorter window. It leaves out targets 2
# and 3, the other start addresses, the together case and MB 8 to 48 (the later crossings).
LEARNING_SHORT_RUNS = t1_1055mb_8mb/+target=1:+base=107c000:+mb=8 t4_ahead_12mb/+target=4:+case=ahead:+mb=12

learning-short: LEARNING_TIMEOUT = 120
learning-short: $(LEARNING_DIR)/obj/learning
	$(call learning_runs,$<,$(LEARNING_DIR)/short,$(LEARNING_SHORT_RUNS),,$(LEARNING_DIR)/short.txt)
	@if grep -qv '^PASS ' $(LEARNING_DIR)/short/status.txt; then \
	  grep -v '^PASS ' $(LEARNING_DIR)/short/status.txt; echo "learning-short: FAIL"; exit 1; fi
	@echo "learning-short: PASS"

# A THRESHOLD of 16, which the four-bit field reads back as 0, and target 4 with the working
# set's sampled lookups in the cycle after the stream's (+ws_lag=1), which the sampler skips
# (R38). Each run must end with LEARNING FAIL on its own error line.
learning-bad: $(LEARNING_DIR)/obj/learning
	@status=0; n=0; \
	for bad in "+threshold=16 +target=1 +mb=1|LEARNING ERROR: THRESHOLD reads" "+target=4 +mb=1 +ws_lag=1|LEARNING ERROR: SKIPPED reads"; do \
	  n=$$((n + 1)); args=$${bad%%|*}; expect=$${bad#*|}; log=$(LEARNING_DIR)/bad_$$n.log; \
	  timeout 300 $< +verilator+seed+1 $$args < /dev/null > $$log 2>&1; \
	  if grep -q "^$$expect" $$log && grep -qx 'LEARNING FAIL' $$log && ! grep -qx 'LEARNING PASS' $$log; then \
	    grep -m1 "^$$expect" $$log; echo "learning-bad: PASS ($$args failed)"; \
	  else \
	    tail -5 $$log; echo "learning-bad: FAIL ($$args did not fail)"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: learning-release10 learning-thresholds learning-short

# The chain table of the test document comes from the layout's stitch report, not the RTL.
scan-table:
	python3 checks/scan_table.py $(LAYOUT_DIR)/reports/scan_chains.tsv doc/scan_chains.rst

FORCE:

.PHONY: bench synth equiv ci signoff signoff-release13 signoff-release12 signoff-release10 model scan-table learning learning-bad FORCE
