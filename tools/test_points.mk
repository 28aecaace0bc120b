# TEST POINTS IN EQCHECK
# A release 1.3 netlist is proved equal to release 1.1 with test_mode and scan_en held at 0,
# so that the test points must be inert. The new registers exist only in the netlist. The
# reference is release 1.1's routed netlist, which sign-off has proved against its RTL, or
# its RTL itself (ECO2_EQUIV_REFERENCE=rtl), which serves for the synthesized netlist alone:
# the routed netlists keep the release 1.0 training queue, and against the RTL eqcheck found
# no relation between the registers within 1,200 s. As in equiv, eqcheck runs in the real
# folder behind build/ with its inputs one level down. The scan outputs are left out of
# every design, because release 1.1's RTL and synthesized netlist tie them to 0.
ECO2_EQUIV_NETLIST ?= $(ECO2_DIR)/layout/final.v
ECO2_EQUIV_REFERENCE ?= $(ECO_LAYOUT)/final.v
ECO2_EQUIV_DIR ?= $(ECO2_DIR)/equiv
ECO2_EQUIV_THREADS ?= 4
ECO2_EQUIV_WALL_S ?= 1800
REMOVE_SCAN_OUT = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*,/,/; \
  s/\boutput\s+(\[15:0\]\s*)scan_out\s*;/wire $$1scan_out;/'

# $(1) target, $(2) netlist, $(3) folder, $(4) exit code that passes (0 equivalent, 1 not),
# $(5) a line that the verdict must hold as well
define eco2_equiv
	@test -f $(2) || { echo "$(1): FAIL (netlist $(2) is missing)"; exit 1; }
	@set -e; mkdir -p $(3); work=$$(readlink -f $(3)); rm -rf $$work/*; mkdir -p $$work/in; \
	start=$$(date +%s); \
	gatesyn ref --top ragwort_dbp $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $$work/in/ref.v --findings $$work/in/ref.found $(ECO_RTL) > $$work/ref.log 2>&1 \
	  || { cat $$work/ref.log; echo "$(1): FAIL (reference)"; exit 1; }; \
	$(REMOVE_SCAN_OUT) $(2) > $$work/in/net.v; \
	if [ "$(ECO2_EQUIV_REFERENCE)" = rtl ]; then \
	  reference=in/ref.v; cp -r $(ECO2_DIR)/synth/stages $$work/in/stages; \
	else \
	  test -f $(ECO2_EQUIV_REFERENCE) || { echo "$(1): FAIL (reference $(ECO2_EQUIV_REFERENCE) is missing)"; exit 1; }; \
	  reference=in/reference.v; $(REMOVE_SCAN_OUT) $(ECO2_EQUIV_REFERENCE) > $$work/in/reference.v; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['$$reference', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ragwort_dbp'"; \
	  echo "verilog_design2_top: 'ragwort_dbp'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {test_mode: 0, scan_en: 0}"; \
	  [ -d $$work/in/stages ] && echo "hints: ['in/stages']"; \
	  echo "threads: $(ECO2_EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(ECO2_EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	status=0; ( cd $$work && timeout $$(( $(ECO2_EQUIV_WALL_S) + 120 )) eqcheck --config job.yaml ) > $$work/verdict.txt 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: .*' $$work/verdict.txt | tail -n 1 || true); \
	if [ $(4) -eq 0 ]; then want='Verdict: EQUIVALENT'; else want='Verdict: NOT-EQUIVALENT'; fi; \
	if [ $$status -eq $(4) ] && [ "$${verdict#$$want}" != "$$verdict" ] && grep -q '$(5)' $$work/verdict.txt; then \
	  echo "$(1): PASS ($$verdict; $$seconds s)"; \
	  $(if $(5),grep -o '$(5).*' $$work/verdict.txt | head -1;) \
	else \
	  tail -n 15 $$work/verdict.txt; \
	  echo "$(1): FAIL (eqcheck exit $$status where $(4) passes, $$seconds s)"; \
	  exit 1; \
	fi
endef

eco2-equiv: $(ECO_DESIGN) $(ECO2_DESIGN)
	$(call eco2_equiv,$@,$(ECO2_EQUIV_NETLIST),$(ECO2_EQUIV_DIR),0,)

# A copy of the netlist with the D net of the smp0 bypass flop tied to 1 at its loads, which
# must be found different at a pin of that macro. The D net is the select, or in a routed
# netlist the buffered part of it that the flop shares.
eco2-equiv-bad: $(ECO_DESIGN) $(ECO2_DESIGN)
	@mkdir -p $(ECO2_EQUIV_DIR)_bad
	python3 checks/test_points.py tie-select --netlist $(ECO2_EQUIV_NETLIST) --bypass 3 \
	  --out $(ECO2_EQUIV_DIR)_bad/tied.v
	$(call eco2_equiv,$@,$(ECO2_EQUIV_DIR)_bad/tied.v,$(ECO2_EQUIV_DIR)_bad/run,1,Found difference for PO: u_sram_smp0\.)

.PHONY: eco2-equiv eco2-equiv-bad

# TEST POINTS IN THE SIMULATOR
# The netlist with chains is loaded through scan_in for five scenarios, with scan_en dropped
# for one pulse of clk and reg_clk, and unloaded: shift only; input_hold with two patterns of
# bypass bits at test_mode 1, where each input register must take its chain neighbour's bit
# and each bypass mux must show its macro's write pin; and both controls set and clear at
# test_mode 0, which must unload alike. The chain order comes from the chain file and the
# inversions from a trace of the netlist, whose structure is checked as well.
TEST_POINTS_NETLIST ?= $(ECO2_DIR)/layout/final.v
TEST_POINTS_CHAINS ?= $(ECO2_DIR)/layout/reports/scan_chains.tsv
TEST_POINTS_WORK ?= $(ECO2_DIR)/checks/test_points
TEST_POINTS_THREADS ?= 4
TEST_POINTS_SEED ?= 1

# $(1) target, $(2) chain file, $(3) work folder
define test_points_run
	$(call physical_stubs,$(TEST_POINTS_NETLIST),$(3)/stubs.v,$(1))
	@test -f $(2) || { echo "$(1): FAIL (chain file $(2) is missing)"; exit 1; }
	@python3 checks/test_points.py prepare --netlist $(TEST_POINTS_NETLIST) --chains $(2) --seed $(TEST_POINTS_SEED) \
	  --liberty $(shell python3 checks/scenes.py liberty TT) --out $(3) | tee $(3)/prepare.log \
	  || { echo "$(1): FAIL (see $(3)/prepare.log)"; exit 1; }
	@log=$(3)/sim.log; start=$$(date +%s); \
	timeout 1800 poppy sim --seed 1 --threads $(TEST_POINTS_THREADS) --build-threads $(TEST_POINTS_THREADS) \
	  --timescale 1ns/1ps +incdir+$(abspath $(3)) $(TEST_POINTS_NETLIST) $(CHECKS_CELLS) $(3)/stubs.v \
	  $(CHECKS_ICG) $(CHECKS_MODELS) checks/test_points_tb.sv --top test_points_tb > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep '^TEST POINTS ' $$log | grep -v 'PASS\|FAIL' | head -8; \
	problems=$$(grep -c . $(3)/structure.txt || true); \
	if [ $$status -eq 0 ] && grep -q '^TEST POINTS PASS' $$log && [ "$$problems" -eq 0 ]; then \
	  echo "$(1): PASS ($$(sed -n 's/^TEST POINTS PASS: //p' $$log); $$seconds s)"; \
	else \
	  verdict=$$(grep -o 'TEST POINTS \(PASS\|FAIL\): .*' $$log | head -1); \
	  echo "$(1): FAIL ($${verdict:-no verdict from the simulator, exit $$status}; $$problems structure problems; log $$log)"; \
	  exit 1; \
	fi
endef

check-test-points: $(CHECKS_CELLS)
	@mkdir -p $(TEST_POINTS_WORK)
	$(call test_points_run,$@,$(TEST_POINTS_CHAINS),$(TEST_POINTS_WORK))

# A copy of the chain file with the first and last input registers of one chain swapped, which
# the trace of the netlist must find at the first of the two places
check-test-points-bad: $(CHECKS_CELLS)
	@mkdir -p $(TEST_POINTS_WORK)_bad
	@python3 checks/test_points.py swap --netlist $(TEST_POINTS_NETLIST) --chains $(TEST_POINTS_CHAINS) \
	  --liberty $(shell python3 checks/scenes.py liberty TT) --out $(TEST_POINTS_WORK)_bad/chains.tsv \
	  > $(TEST_POINTS_WORK)_bad/swap.log || { cat $(TEST_POINTS_WORK)_bad/swap.log; exit 1; }
	@set -- $$(sed -n 's/^swapped: //p' $(TEST_POINTS_WORK)_bad/swap.log); \
	if out=$$($(MAKE) --no-print-directory test-points-case TEST_POINTS_CASE=$(TEST_POINTS_WORK)_bad 2>&1); then \
	  echo "$$out" | tail -1; echo "check-test-points-bad: FAIL (the check passed with $$1 and $$2 swapped)"; exit 1; \
	elif echo "$$out" | grep -q '^test-points-case: FAIL' && echo "$$out" | grep -qF "the chain file has $$1, the netlist $$2"; then \
	  echo "$$out" | grep -F "the chain file has $$1" | head -1; \
	  echo "check-test-points-bad: PASS (the check caught $$1 and $$2 swapped)"; \
	else \
	  echo "$$out" | tail -5; echo "check-test-points-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

test-points-case: $(CHECKS_CELLS)
	$(call test_points_run,$@,$(TEST_POINTS_CASE)/chains.tsv,$(TEST_POINTS_CASE))

.PHONY: check-test-points check-test-points-bad test-points-case
