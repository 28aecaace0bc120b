# MUTANT 108 IN EQCHECK
# eqcheck takes only a netlist as the candidate, so the mutant's engine is synthesized and
# proved against the reference of the design's engine, both from a reset of rst_n. As in
# equiv, the check runs in the real folder behind build/ with its inputs one level down.
# $(1) target, $(2) folder, $(3) patch, $(4) exit code that passes (0 equivalent, 1 not).
define proof_eqcheck_108
	@set -e; mkdir -p $(2); work=$$(readlink -f $(2)); rm -rf $$work/*; mkdir -p $$work/in $$work/src; \
	patch --quiet --no-backup-if-mismatch -r - -o - $(PROOFS_RTL)/dbp_mbist_sp.sv < $(3) > $$work/src/dbp_mbist_sp.sv; \
	start=$$(date +%s); \
	gatesyn ref --top dat0_engine $(addprefix --lib ,$(EQUIV_LIBS)) -o $$work/in/ref.v --findings $$work/in/ref.found \
	  $(PROOFS_SRC)/mutant108/dat0_engine.sv $(PROOFS_RTL)/dbp_mbist_check.sv $(PROOFS_RTL)/dbp_mbist_sp.sv \
	  > $$work/ref.log 2>&1 || { cat $$work/ref.log; exit 1; }; \
	gatesyn --top dat0_engine $(addprefix --lib ,$(EQUIV_LIBS)) --threads 2 --same-polarity --registers keep \
	  --reset rst_n -o $$work/in/net.v \
	  $(PROOFS_SRC)/mutant108/dat0_engine.sv $(PROOFS_RTL)/dbp_mbist_check.sv $$work/src/dbp_mbist_sp.sv \
	  > $$work/synth.log 2>&1 || { tail -20 $$work/synth.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dat0_engine'"; \
	  echo "verilog_design2_top: 'dat0_engine'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 1"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "threads: 2"; \
	  echo "budget_wall_s: $(PROOFS_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	status=0; ( cd $$work && timeout $$(( $(PROOFS_WALL_S) + 60 )) eqcheck --config job.yaml ) > $$work/verdict.txt 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: .*' $$work/verdict.txt | tail -n 1 || true); \
	if [ $(4) -eq 0 ]; then want='Verdict: EQUIVALENT'; else want='Verdict: NOT-EQUIVALENT'; fi; \
	if [ $$status -eq $(4) ] && [ "$${verdict#$$want }" != "$$verdict" ]; then \
	  echo "$(1): PASS ($$verdict; $$seconds s)"; \
	else \
	  tail -n 10 $$work/verdict.txt; \
	  echo "$(1): FAIL (eqcheck exit $$status where $(4) passes, $$seconds s)"; \
	  exit 1; \
	fi
endef

mutant-proof-108: $(PROOFS_DESIGN)
	$(call proof_eqcheck_108,$@,$(PROOFS_DIR)/mutant108,$(PROOFS_SRC)/mutant108/mutant.patch,0)

mutant-proof-108-bad: $(PROOFS_DESIGN)
	$(call proof_eqcheck_108,$@,$(PROOFS_DIR)/mutant108_bad,$(PROOFS_SRC)/mutant108/bad.patch,1)

.PHONY: mutant-proof-108 mutant-proof-108-bad
