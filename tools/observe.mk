# OBSERVATION POINTS IN EQCHECK
# A release 1.4 netlist is proved equal to release 1.3 with test_mode and scan_en held at 0.
# The observation flops load nothing and exist only in the netlist, so the proof covers the
# functional nets that their trees tap. A routed netlist is compared with release 1.3's, and
# the synthesized netlist with release 1.3's RTL (ECO3_EQUIV_REFERENCE=rtl), with the
# synthesis stages of release 1.4 as hints. The routed netlists keep the release 1.0 training
# queue, and against the routed release 1.3 netlist eqcheck found no relation between the
# registers of the synthesized one (exit 2 after 70 s). eqcheck runs in the real folder
# behind build/ with its inputs one level down, and the scan outputs are taken off both.
ECO3_EQUIV_NETLIST ?= $(ECO3_NETLIST)
ECO3_EQUIV_REFERENCE ?= $(if $(filter $(ECO3_NETLIST),$(ECO3_EQUIV_NETLIST)),rtl,$(ECO2_DIR)/layout/final.v)
ECO3_EQUIV_DIR ?= $(ECO3_DIR)/equiv
ECO3_EQUIV_THREADS ?= 4
ECO3_EQUIV_RTL ?= $(ECO2_RTL)
ECO3_EQUIV_STAGES ?= $(ECO3_DIR)/synth/stages
ECO3_EQUIV_WALL_S ?= 1800

# $(1) target, $(2) netlist, $(3) folder, $(4) exit code that passes (0 equivalent, 1 not),
# $(5) a line that the verdict must hold as well
define eco3_equiv
	@test -f $(2) || { echo "$(1): FAIL (netlist $(2) is missing)"; exit 1; }
	@set -e; mkdir -p $(3); work=$$(readlink -f $(3)); rm -rf $$work/*; mkdir -p $$work/in; \
	start=$$(date +%s); \
	gatesyn ref --top ragwort_dbp $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $$work/in/ref.v --findings $$work/in/ref.found $(ECO3_EQUIV_RTL) > $$work/ref.log 2>&1 \
	  || { cat $$work/ref.log; echo "$(1): FAIL (reference)"; exit 1; }; \
	$(REMOVE_SCAN_OUT) $(2) > $$work/in/net.v; \
	if [ "$(ECO3_EQUIV_REFERENCE)" = rtl ]; then \
	  reference=in/ref.v; cp -r $(ECO3_EQUIV_STAGES) $$work/in/stages; \
	else \
	  test -f $(ECO3_EQUIV_REFERENCE) || { echo "$(1): FAIL (reference $(ECO3_EQUIV_REFERENCE) is missing)"; exit 1; }; \
	  reference=in/reference.v; $(REMOVE_SCAN_OUT) $(ECO3_EQUIV_REFERENCE) > $$work/in/reference.v; \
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
	  echo "threads: $(ECO3_EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(ECO3_EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	status=0; ( cd $$work && timeout $$(( $(ECO3_EQUIV_WALL_S) + 120 )) eqcheck --config job.yaml ) > $$work/verdict.txt 2>&1 || status=$$?; \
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

eco3-equiv: $(ECO2_DESIGN) $(ECO3_DESIGN)
	$(call eco3_equiv,$@,$(ECO3_EQUIV_NETLIST),$(ECO3_EQUIV_DIR),0,)

# A copy of the netlist with the read enable of the tbl0 macro tied to 1, which must be found
# different at a pin of that macro. The pin is one that a control point taps, so the bad case
# stands for a tap that broke the functional net it reads.
ECO3_EQUIV_BAD_MACRO = u_sram_tbl0
ECO3_EQUIV_BAD_PIN = ren_in

eco3-equiv-bad: $(ECO2_DESIGN) $(ECO3_DESIGN)
	@test -f $(ECO3_EQUIV_NETLIST) || { echo "$@: FAIL (netlist $(ECO3_EQUIV_NETLIST) is missing)"; exit 1; }
	@mkdir -p $(ECO3_EQUIV_DIR)_bad
	sed '/^ *[A-Za-z0-9_]* *\\$(ECO3_EQUIV_BAD_MACRO)\.u_macro /,/); *$$/ s/\.$(ECO3_EQUIV_BAD_PIN)([^()]*)/.$(ECO3_EQUIV_BAD_PIN)(1'"'"'b1)/' \
	  $(ECO3_EQUIV_NETLIST) > $(ECO3_EQUIV_DIR)_bad/tied.v
	@test "$$(diff $(ECO3_EQUIV_NETLIST) $(ECO3_EQUIV_DIR)_bad/tied.v | grep -c '^>')" -eq 1 \
	  || { echo "$@: FAIL (pin $(ECO3_EQUIV_BAD_PIN) of $(ECO3_EQUIV_BAD_MACRO) not tied exactly once)"; exit 1; }
	$(call eco3_equiv,$@,$(ECO3_EQUIV_DIR)_bad/tied.v,$(ECO3_EQUIV_DIR)_bad/run,1,Found difference for PO: $(ECO3_EQUIV_BAD_MACRO)\.)

.PHONY: eco3-equiv eco3-equiv-bad

# The routed netlist of the release 1.4 layout against release 1.3's
eco3-equiv-layout: $(ECO2_DESIGN) $(ECO3_DESIGN)
	@$(MAKE) --no-print-directory eco3-equiv ECO3_EQUIV_NETLIST=$(ECO3_DIR)/layout/final.v ECO3_EQUIV_DIR=$(ECO3_DIR)/equiv_layout

.PHONY: eco3-equiv-layout
