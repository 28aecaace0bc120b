# CAPTURE IR DROP
# Power and static IR drop of the pattern with the most launch toggles, over the clk cycle of
# its launch edge, under the locked IR limit. The include and the design file with the capture
# testbench go to CAPTURE_IR_DIR, which the configuration takes as capture_dir.
CAPTURE_IR_CONFIG ?= signoff/ragwort_dbp_eco_capture.toml
CAPTURE_IR_DESIGN ?= $(ECO_DESIGN)
CAPTURE_IR_DIR ?= $(ATPG_DIR)/capture_ir
CAPTURE_IR_MODEL ?= $(ATPG_DIR)/model.txt
CAPTURE_IR_PATTERNS ?= $(ATPG_DIR)/patterns.txt
CAPTURE_IR_PATTERN ?=
CAPTURE_IR_OUT ?= $(CAPTURE_IR_DIR)/signoff
CAPTURE_IR_JOBS ?= 4

# $(1) patterns file, $(2) pattern index or empty, $(3) include folder
capture_ir_include = python3 checks/capture_pattern.py --model $(CAPTURE_IR_MODEL) --patterns $(1) --masks $(ATPG_DIR)/masks.tsv \
  $(if $(2),--pattern $(2)) --out $(3)/capture_pattern.svh --design $(CAPTURE_IR_DESIGN) --design-out $(3)/design.json

check-capture-ir:
	@test -f $(CAPTURE_IR_DESIGN) || { echo "check-capture-ir: FAIL ($(CAPTURE_IR_DESIGN) is missing)"; exit 1; }
	@mkdir -p $(CAPTURE_IR_DIR)
	@$(call capture_ir_include,$(CAPTURE_IR_PATTERNS),$(CAPTURE_IR_PATTERN),$(abspath $(CAPTURE_IR_DIR))) \
	  > $(CAPTURE_IR_DIR)/include.log 2>&1 \
	  || { cat $(CAPTURE_IR_DIR)/include.log; echo "check-capture-ir: FAIL (no include)"; exit 1; }
	@grep 'pattern [0-9]* of\|launch edge at\|load:\|known toggles over the capture,\|unload:' $(CAPTURE_IR_DIR)/include.log
	@start=$$(date +%s); \
	signoff run $(CAPTURE_IR_CONFIG) --only power,ir -j $(CAPTURE_IR_JOBS) --out $(CAPTURE_IR_OUT) \
	  -D capture_dir=$(abspath $(CAPTURE_IR_DIR)) > $(CAPTURE_IR_DIR)/signoff.log 2>&1; \
	grep -v '^  *note:' $(CAPTURE_IR_DIR)/signoff.log | grep '^[A-Z]\|error\|fail' | grep -v '^signoff\|^SIGNOFF'; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  checks = report.get("checks", {}); figures = report.get("figures", {}); \
	  status = {name: checks.get(name, {}).get("status", "missing") for name in ("power", "ir")}; \
	  print("check-capture-ir: power %s, ir %s, %s mW, IR drop %s%%, %s s" % (status["power"], status["ir"], \
	    round(figures.get("power_mw", 0), 2) or "-", round(figures.get("ir_drop_pct", 0), 3) or "-", sys.argv[2])); \
	  sys.exit(0 if all(value == "pass" for value in status.values()) else 1)' \
	  $(CAPTURE_IR_OUT)/report.json $$(( $$(date +%s) - start )) \
	  || { echo "check-capture-ir: FAIL (log $(CAPTURE_IR_DIR)/signoff.log)"; exit 1; }

	@# The unload compare is the testbench's own, so its verdict is read from the run's log.
	@grep 'FIGURE unload\|FIGURE load_wrong\|BENCH' $(CAPTURE_IR_OUT)/activity/run.log \
	  || { echo "check-capture-ir: FAIL (no testbench verdict in $(CAPTURE_IR_OUT)/activity/run.log)"; exit 1; }
	@grep -q '^BENCH PASS' $(CAPTURE_IR_OUT)/activity/run.log \
	  || { echo "check-capture-ir: FAIL (the testbench did not pass)"; exit 1; }
	@echo "check-capture-ir: PASS"

# A pattern index that the patterns file does not hold
CAPTURE_IR_BAD_DIR = $(CAPTURE_IR_DIR)/bad

check-capture-ir-bad:
	@mkdir -p $(CAPTURE_IR_BAD_DIR)
	@if $(call capture_ir_include,$(CAPTURE_IR_PATTERNS),999999,$(abspath $(CAPTURE_IR_BAD_DIR))) \
	    > $(CAPTURE_IR_BAD_DIR)/include.log 2>&1; then \
	  echo "check-capture-ir-bad: FAIL (the include was written for pattern 999999)"; exit 1; \
	elif grep -q 'FAIL (.* has no pattern 999999)' $(CAPTURE_IR_BAD_DIR)/include.log; then \
	  grep FAIL $(CAPTURE_IR_BAD_DIR)/include.log; \
	  echo "check-capture-ir-bad: PASS (the missing pattern stopped the check)"; \
	else \
	  tail -3 $(CAPTURE_IR_BAD_DIR)/include.log; \
	  echo "check-capture-ir-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

.PHONY: check-capture-ir check-capture-ir-bad
