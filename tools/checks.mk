# PROJECT CHECKS
# Each *-bad target runs its check on the case in tests/cases and passes only when the
# check fails there for the expected reason.
BUILD ?= build
CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_LAYOUT_DIR ?= $(BUILD)/layout
CHECKS_RTL ?= $(or $(RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CHECKS_MODELS = tb/models/dbp_fault_pkg.sv $(filter-out tb/models/dbp_fault_pkg.sv,$(wildcard tb/models/*.sv))
CHECKS_ICG = tb/cells/ICGx1_ASAP7_75t_R.sv
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# SIMULATOR AND TIMER
CHECKS_SIM = timeout 1800 poppy sim --seed 1
CHECKS_TIMER = laypnr -threads 1 -no_splash -exit

# CELL MODELS
# Gate-level runs take the cells from the kit's Liberty, written out at run time. Clock
# gates have no function there, so the model in tb/cells stands in, and cells without
# pins (taps, fill) get empty modules from each netlist.
CHECKS_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v

$(CHECKS_CELLS):
	@mkdir -p $(@D)
	@yosys -q -p "$(foreach lib,$(shell python3 checks/scenes.py liberty TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(@D)/yosys.log 2>&1 || { cat $(@D)/yosys.log; exit 1; }

# $(1) netlist, $(2) stub file, $(3) check name
define physical_stubs
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "$(3): FAIL (netlist $(1) is missing)"; exit 1; }
	@{ grep -oE '^\s*[A-Za-z0-9_]+\s+\S+\s+\(\);' $(1) || true; } | awk '{print $$1}' | sort -u \
	  | sed 's/.*/module &(); endmodule/' > $(2)
endef

# FOUR-STATE RESET CHECK
XPROP_NETLISTS ?= $(BUILD)/synth/ragwort_dbp.v $(CHECKS_LAYOUT_DIR)/final.v

# $(1) run name, $(2) sources
define xprop_run
	@mkdir -p $(CHECKS_DIR)/xprop
	@log=$(CHECKS_DIR)/xprop/$(1).log; \
	if $(CHECKS_SIM) $(2) checks/xprop_tb.sv --top xprop_tb > $$log 2>&1 && grep -q '^XPROP PASS' $$log; then \
	  echo "check-xprop $(1): PASS ($$(sed -n 's/^XPROP PASS: //p' $$log))"; \
	else \
	  grep 'XPROP' $$log | head -8; \
	  echo "check-xprop $(1): FAIL ($$(grep -o 'XPROP FAIL.*' $$log | head -1 || true); log $$log)"; exit 1; \
	fi
endef

check-xprop-rtl:
	$(call xprop_run,rtl,$(CHECKS_RTL) $(CHECKS_ICG) $(CHECKS_MODELS))

check-xprop-netlist: $(CHECKS_CELLS)
	@for netlist in $(XPROP_NETLISTS); do \
	  $(CHECKS_MAKE) xprop-netlist XPROP_NETLIST=$$netlist || failed=1; \
	done; exit $${failed:-0}

XPROP_NAME = $(notdir $(patsubst %/,%,$(dir $(XPROP_NETLIST))))_$(notdir $(XPROP_NETLIST:.v=))

xprop-netlist: $(CHECKS_CELLS)
	$(call physical_stubs,$(XPROP_NETLIST),$(CHECKS_DIR)/xprop/$(XPROP_NAME)_stubs.v,check-xprop $(XPROP_NAME))
	$(call xprop_run,$(XPROP_NAME),$(XPROP_NETLIST) $(CHECKS_CELLS) $(CHECKS_DIR)/xprop/$(XPROP_NAME)_stubs.v \
	  $(CHECKS_ICG) $(CHECKS_MODELS))

check-xprop:
	@$(CHECKS_MAKE) check-xprop-rtl; rtl=$$?; \
	$(CHECKS_MAKE) check-xprop-netlist; netlist=$$?; \
	exit $$((rtl | netlist))

check-xprop-bad:
	@if out=$$($(CHECKS_MAKE) xprop-case 2>&1); then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-xprop-bad: FAIL (the check passed tests/cases/xprop_unreset)"; exit 1; \
	elif echo "$$out" | grep -q 'unknown at .*mesh_valid'; then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-xprop-bad: PASS (the check caught the unreset mesh_valid)"; \
	else \
	  echo "$$out" | tail -5; echo "check-xprop-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

xprop-case:
	$(call xprop_run,xprop_unreset,tests/cases/xprop_unreset/ragwort_dbp.sv)

# SCAN FLUSH
SCAN_NETLIST ?= $(CHECKS_LAYOUT_DIR)/final.v
SCAN_REPORT ?= $(CHECKS_LAYOUT_DIR)/reports/scan_chains.tsv
SCAN_WORK ?= $(CHECKS_DIR)/scan
SCAN_MODELS ?= $(CHECKS_ICG) $(CHECKS_MODELS)
SCAN_SPARES ?=

check-scan: $(CHECKS_CELLS)
	$(call physical_stubs,$(SCAN_NETLIST),$(SCAN_WORK)/stubs.v,check-scan)
	@python3 checks/scan_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --liberty $(shell python3 checks/scenes.py liberty TT) \
	  --bench-data $(SCAN_WORK)/chains.hex --log $(SCAN_WORK)/flush.log $(if $(SCAN_SPARES),--spares $(SCAN_SPARES)) \
	  --simulate "$(CHECKS_SIM) $(SCAN_NETLIST) $(CHECKS_CELLS) $(SCAN_WORK)/stubs.v $(SCAN_MODELS) \
	    checks/scan_flush_tb.sv --top scan_flush_tb +chains=$(SCAN_WORK)/chains.hex"

check-scan-bad:
	@if out=$$($(CHECKS_MAKE) check-scan SCAN_NETLIST=tests/cases/scan_unbalanced/ragwort_dbp.v \
	    SCAN_REPORT=tests/cases/scan_unbalanced/scan_chains.tsv SCAN_WORK=$(CHECKS_DIR)/scan_bad \
	    SCAN_MODELS=$(CHECKS_ICG) 2>&1); then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-scan-bad: FAIL (the check passed tests/cases/scan_unbalanced)"; exit 1; \
	elif echo "$$out" | grep -q 'check-scan: FAIL (chains hold 2 to 4 flops'; then \
	  echo "$$out" | grep "^check-\|^flush" | tail -2; echo "check-scan-bad: PASS (the check caught the unbalanced chain)"; \
	else \
	  echo "$$out" | tail -5; echo "check-scan-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

# The spare case lists every spare cell of its two clusters but spare_1_flop.
check-scan-spares-bad:
	@if out=$$($(CHECKS_MAKE) check-scan SCAN_NETLIST=tests/cases/spare_unlisted/ragwort_dbp.v \
	    SCAN_REPORT=tests/cases/spare_unlisted/scan_chains.tsv SCAN_SPARES=tests/cases/spare_unlisted/spare_cells.tsv \
	    SCAN_WORK=$(CHECKS_DIR)/scan_spares_bad SCAN_MODELS=$(CHECKS_ICG) 2>&1); then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-scan-spares-bad: FAIL (the check passed tests/cases/spare_unlisted)"; exit 1; \
	elif echo "$$out" | grep -q 'check-scan: FAIL (1 flop is on no chain and not in the spare list, spare_1_flop among them)'; then \
	  echo "$$out" | grep "^check-\|^spares" | tail -2; echo "check-scan-spares-bad: PASS (the check caught the unlisted spare flop)"; \
	else \
	  echo "$$out" | tail -5; echo "check-scan-spares-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

# CLOCK TREE AND CLOCK SLEW
CLOCKS_LAYOUT ?= $(CHECKS_LAYOUT_DIR)/final.def
CLOCKS_SPEF ?=
CLOCKS_MODES ?=
CLOCKS_ARGUMENTS = --layout $(CLOCKS_LAYOUT) $(if $(CLOCKS_SPEF),--spef $(CLOCKS_SPEF)) \
  $(foreach mode,$(CLOCKS_MODES),--mode $(mode)) --command "$(CHECKS_TIMER)" --threads $(CHECKS_THREADS)
CLOCKS_CASE = CLOCKS_LAYOUT=tests/cases/clock_block/bad_block.def \
  CLOCKS_MODES=func=tests/cases/clock_block/bad_block.sdc CLOCKS_SPEF=

check-clocks:
	@python3 checks/clock_tree.py $(CLOCKS_ARGUMENTS) --work $(CHECKS_DIR)/$(or $(CLOCKS_WORK),clocks)

check-clock-slew:
	@python3 checks/clock_slew.py $(CLOCKS_ARGUMENTS) --work $(CHECKS_DIR)/$(or $(CLOCKS_WORK),clock_slew)

check-clocks-bad:
	@if out=$$($(CHECKS_MAKE) check-clocks $(CLOCKS_CASE) CLOCKS_WORK=clocks_bad 2>&1); then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-clocks-bad: FAIL (the check passed tests/cases/clock_block)"; exit 1; \
	elif echo "$$out" | grep -q 'check-clocks: FAIL (clk skew'; then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-clocks-bad: PASS (the check caught the skew)"; \
	else \
	  echo "$$out" | tail -5; echo "check-clocks-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

check-clock-slew-bad:
	@if out=$$($(CHECKS_MAKE) check-clock-slew $(CLOCKS_CASE) CLOCKS_WORK=clock_slew_bad 2>&1); then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-clock-slew-bad: FAIL (the check passed tests/cases/clock_block)"; exit 1; \
	elif echo "$$out" | grep -q 'check-clock-slew: FAIL (.* over 20.0 at'; then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-clock-slew-bad: PASS (the check caught the slew over the constraints' limit)"; \
	else \
	  echo "$$out" | tail -5; echo "check-clock-slew-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

# VT SHARE AND UTILIZATION
VT_LAYOUT ?= $(CHECKS_LAYOUT_DIR)/final.def

check-vt:
	@mkdir -p $(CHECKS_DIR)/vt
	@CHECK_LAYOUT=$(VT_LAYOUT) CHECK_LEFS="$(shell python3 checks/scenes.py lefs design.json)" \
	  $(CHECKS_TIMER) checks/vt_share.tcl > $(CHECKS_DIR)/vt/$(notdir $(VT_LAYOUT)).log 2>&1; status=$$?; \
	grep '^cells\|^core\|^check-vt' $(CHECKS_DIR)/vt/$(notdir $(VT_LAYOUT)).log \
	  || echo "check-vt: FAIL (no verdict; log $(CHECKS_DIR)/vt/$(notdir $(VT_LAYOUT)).log)"; \
	grep -q '^check-vt: PASS' $(CHECKS_DIR)/vt/$(notdir $(VT_LAYOUT)).log && exit $$status || exit 1

check-vt-bad:
	@if out=$$($(CHECKS_MAKE) check-vt VT_LAYOUT=tests/cases/clock_block/bad_block.def 2>&1); then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-vt-bad: FAIL (the check passed tests/cases/clock_block)"; exit 1; \
	elif echo "$$out" | grep -q 'check-vt: FAIL (SLVT 100.0%'; then \
	  echo "$$out" | grep "^check-" | tail -1; echo "check-vt-bad: PASS (the check caught the SLVT share)"; \
	else \
	  echo "$$out" | tail -5; echo "check-vt-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

# HAND-OFF VIEWS
# The views read into a parent of one instance. The bad case swaps the names of the first two
# west pins of the committed order in a copy of the abstract.
VIEWS_CHECKED ?= $(VIEW_DIR)
VIEWS_BAD = $(CHECKS_DIR)/views_bad
VIEWS_CHECK = python3 checks/views.py --views $(VIEWS_CHECKED) --pin-order $(PIN_ORDER_DIR) \
  --command "$(CHECKS_TIMER)" --threads $(CHECKS_THREADS)

check-views: $(VIEW_DIR)/ragwort_dbp_SS.lib
	@$(VIEWS_CHECK) --work $(CHECKS_DIR)/views

check-views-bad: $(VIEW_DIR)/ragwort_dbp_SS.lib
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@first=$$(grep -v '^#' $(PIN_ORDER_DIR)/ragwort_dbp.west.pins | sed -n 1p | cut -d' ' -f1); \
	second=$$(grep -v '^#' $(PIN_ORDER_DIR)/ragwort_dbp.west.pins | sed -n 2p | cut -d' ' -f1); \
	awk -v a="$$first" -v b="$$second" '($$1 == "PIN" || $$1 == "END") && ($$2 == a || $$2 == b) { $$2 = ($$2 == a ? b : a) } { print }' \
	  $(VIEWS_CHECKED)/ragwort_dbp.lef > $(VIEWS_BAD)/ragwort_dbp.lef; \
	if out=$$($(VIEWS_CHECK) --lef $(VIEWS_BAD)/ragwort_dbp.lef --work $(VIEWS_BAD)/work 2>&1); then \
	  echo "$$out" | tail -1; echo "check-views-bad: FAIL (the check passed $$first and $$second swapped)"; exit 1; \
	elif echo "$$out" | grep -qF "check-views: FAIL (pin order: $$first stands at"; then \
	  echo "$$out" | tail -1; echo "check-views-bad: PASS (the check caught $$first and $$second swapped)"; \
	else \
	  echo "$$out" | tail -5; echo "check-views-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

# ALL
CHECKS = check-xprop check-scan check-clocks check-clock-slew check-vt check-pins check-views

checks:
	@failed=0; for check in $(CHECKS); do $(CHECKS_MAKE) $$check || failed=1; done; exit $$failed

checks-bad:
	@failed=0; for check in $(addsuffix -bad,$(CHECKS)); do $(CHECKS_MAKE) $$check || failed=1; done; \
	exit $$failed

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist xprop-netlist xprop-case check-xprop-bad \
  check-scan check-scan-bad check-scan-spares-bad check-clocks check-clocks-bad check-clock-slew check-clock-slew-bad \
  check-vt check-vt-bad check-views check-views-bad checks checks-bad
