# CHECKS OF THE PRODUCTION PATTERNS
# Planted faults, proofs of undetectable faults and capture power, on the netlist of the
# views and the generator's outputs. Each *-bad target passes only when its check fails on
# the case in tests/cases for the expected reason.
ATPG_DIR ?= $(BUILD)/eco/atpg
FAULTS_NETLIST ?= $(BUILD)/eco/views/ragwort_dbp.v
FAULTS_LIST ?= $(ATPG_DIR)/faults.tsv
FAULTS_STIL ?= $(ATPG_DIR)/ragwort_dbp.stil
FAULTS_PATTERNS ?= $(ATPG_DIR)/patterns.txt
FAULTS_WORK ?= $(ATPG_DIR)/checks
FAULTS_SPARES ?=
FAULTS_JOBS ?= 4
FAULTS_SEED ?= 1
FAULTS_LIBERTY = $(shell python3 checks/scenes.py liberty TT)
FAULTS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(1) check name, $(2) target, $(3) make arguments of the case, $(4) text of the expected failure
define faults_bad
	@if out=$$($(FAULTS_MAKE) $(2) $(3) 2>&1); then \
	  echo "$$out" | grep "^$(2)" | tail -1; echo "$(1): FAIL (the check passed the bad case)"; exit 1; \
	elif echo "$$out" | grep -q '$(4)'; then \
	  echo "$$out" | grep "^$(2)\|^generator fault\|^not proved\|^over the limit" | tail -3; \
	  echo "$(1): PASS (the check caught the bad case)"; \
	else \
	  echo "$$out" | tail -5; echo "$(1): FAIL (the check failed for another reason)"; exit 1; \
	fi
endef

# PLANTED FAULTS
# One copy of the netlist holds every sampled fault behind +planted=N, and the pattern
# testbench runs once for each fault, one fault at a time. A run of the simulator takes two
# threads, so half of FAULTS_JOBS run at once. The cells of the spare list (FAULTS_SPARES) get
# no fault, and a fault on them that the list does not give as UD fails the check.
PLANT_WORK ?= $(FAULTS_WORK)/planted
PLANT_COUNT ?= 200
# The coverage ECO's own cells give a share of the sample: its gates, its control flops and
# the observation flops.
PLANT_SHARE_CELLS ?= ^eco_tp_|^u_test_points|observe
PLANT_SHARE ?= 40
PLANT_JOBS = $(shell expr $(FAULTS_JOBS) / 2 \| 1)
# $(1) work folder
plant_sim = timeout 600 poppy sim --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps \
  --cache $(abspath $(1))/cache -I $(abspath $(1)) \
  $(abspath $(1)/planted.v $(CHECKS_CELLS) $(1)/stubs.v $(CHECKS_ICG) $(CHECKS_MODELS) \
  checks/patterns_tb.sv) --top patterns_tb
PLANT_SIM = $(call plant_sim,$(PLANT_WORK))

check-planted-faults: $(CHECKS_CELLS)
	$(call physical_stubs,$(FAULTS_NETLIST),$(PLANT_WORK)/stubs.v,check-planted-faults)
	@test -f $(FAULTS_STIL) || { echo "check-planted-faults: FAIL (STIL $(FAULTS_STIL) is missing)"; exit 1; }
	@rm -rf $(PLANT_WORK)/cache $(PLANT_WORK)/runs $(PLANT_WORK)/stil
	@python3 checks/patterns_cells.py --stil $(FAULTS_STIL) --netlist $(FAULTS_NETLIST) --cells $(CHECKS_CELLS) \
	  --out $(PLANT_WORK)/patterns_cells.svh > $(PLANT_WORK)/patterns_cells.log \
	  || { cat $(PLANT_WORK)/patterns_cells.log; echo "check-planted-faults: FAIL (no cell include)"; exit 1; }
	@python3 checks/plant_faults.py --faults $(FAULTS_LIST) --netlist $(FAULTS_NETLIST) --stil $(FAULTS_STIL) \
	  --liberty $(FAULTS_LIBERTY) --planted $(PLANT_WORK)/planted.v --work $(PLANT_WORK) \
	  --count $(PLANT_COUNT) --seed $(FAULTS_SEED) --jobs $(PLANT_JOBS) --timeout 660 --simulate "$(PLANT_SIM)" \
	  --share-cells '$(PLANT_SHARE_CELLS)' --share $(PLANT_SHARE) $(if $(FAULTS_SPARES),--spares $(FAULTS_SPARES)) \
	  | tee $(PLANT_WORK)/check.log

check-planted-faults-bad:
	$(call faults_bad,$@,check-planted-faults,FAULTS_LIST=tests/cases/planted_undetectable/faults.tsv \
	  PLANT_WORK=$(FAULTS_WORK)/planted_bad,generator fault: 99336 sa0 at eco3774/L .* passes the patterns)

# PLANTED CLOCK FAULTS
# Slow-to-rise and slow-to-fall faults on the clock network: flop clock pins, both pins of the
# clock gates and the pins of the clock-tree buffers. Both edges of every site, or of
# PLANT_CLOCK_SITES sites of each kind and clock, run with PLANT_CLOCK_PATTERNS patterns of every
# class of their clock, loaded and unloaded in parallel. Every clock-network transition fault that
# the fault list credits runs with its own pattern and must fail it. The table of all runs is what
# a clock-network credit may rest on.
# One simulator process runs up to PLANT_CLOCK_LIST faults in turn with one pattern copy, and
# PLANT_CLOCK_JOBS processes run at once. The lists do not depend on the job count.
PLANT_CLOCK_WORK ?= $(FAULTS_WORK)/planted_clock
PLANT_CLOCK_SITES ?= all
PLANT_CLOCK_PATTERNS ?= 200
PLANT_CLOCK_JOBS ?= 8
PLANT_CLOCK_LIST ?= 200
PLANT_CLOCK_TIMEOUT ?= 1800
PLANT_CLOCK_SIM = timeout $(PLANT_CLOCK_TIMEOUT) poppy sim --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps \
  --cache $(abspath $(PLANT_CLOCK_WORK))/cache -I $(abspath $(PLANT_CLOCK_WORK)) \
  $(abspath $(PLANT_CLOCK_WORK)/planted.v $(CHECKS_CELLS) $(PLANT_CLOCK_WORK)/stubs.v $(CHECKS_ICG) $(CHECKS_MODELS) \
  checks/patterns_tb.sv) --top patterns_tb

check-planted-clock-faults: $(CHECKS_CELLS)
	$(call physical_stubs,$(FAULTS_NETLIST),$(PLANT_CLOCK_WORK)/stubs.v,check-planted-clock-faults)
	@test -f $(FAULTS_STIL) || { echo "check-planted-clock-faults: FAIL (STIL $(FAULTS_STIL) is missing)"; exit 1; }
	@rm -rf $(PLANT_CLOCK_WORK)/cache $(PLANT_CLOCK_WORK)/runs $(PLANT_CLOCK_WORK)/stil $(PLANT_CLOCK_WORK)/lists
	@python3 checks/patterns_cells.py --stil $(FAULTS_STIL) --netlist $(FAULTS_NETLIST) --cells $(CHECKS_CELLS) \
	  --out $(PLANT_CLOCK_WORK)/patterns_cells.svh > $(PLANT_CLOCK_WORK)/patterns_cells.log \
	  || { cat $(PLANT_CLOCK_WORK)/patterns_cells.log; echo "check-planted-clock-faults: FAIL (no cell include)"; exit 1; }
	@python3 checks/plant_faults.py --clock-faults --faults $(FAULTS_LIST) --netlist $(FAULTS_NETLIST) \
	  --stil $(FAULTS_STIL) --liberty $(FAULTS_LIBERTY) --planted $(PLANT_CLOCK_WORK)/planted.v --work $(PLANT_CLOCK_WORK) \
	  --sites $(PLANT_CLOCK_SITES) --clock-patterns $(PLANT_CLOCK_PATTERNS) --seed $(FAULTS_SEED) \
	  --jobs $(PLANT_CLOCK_JOBS) --list-length $(PLANT_CLOCK_LIST) --timeout $$(( $(PLANT_CLOCK_TIMEOUT) + 60 )) \
	  --simulate "$(PLANT_CLOCK_SIM)" --table $(PLANT_CLOCK_WORK)/clock_faults.tsv $(if $(FAULTS_SPARES),--spares $(FAULTS_SPARES)) \
	  | tee $(PLANT_CLOCK_WORK)/check.log

# BAD CASE OF THE PLANTED CLOCK FAULTS
# A copy of the fault list credits the first clock-network fault of the table of
# check-planted-clock-faults that no run of its clock detected, so that check must have run
# first. The fault is credited to the last transition pattern of its clock, which the table ran,
# and it is the only one planted. Release 1.4's table gives fault 98991 (stf at
# clkbuf_leaf_87_clk/A) on pattern 9107. PLANT_CLOCK_BAD_CASE names a fault list to run instead,
# whose first fault must pass. RELEASE12_CLOCK_BAD runs release 1.3's single-pulse case, a fault
# credited to a stuck-at pattern of release 1.2, on that release's build.
PLANT_CLOCK_BAD_CASE ?=
PLANT_CLOCK_BAD_NETLIST ?= $(FAULTS_NETLIST)
PLANT_CLOCK_BAD_STIL ?= $(FAULTS_STIL)
PLANT_CLOCK_BAD_SPARES ?= $(FAULTS_SPARES)
PLANT_CLOCK_BAD_WORK = $(FAULTS_WORK)/planted_clock_bad
PLANT_CLOCK_BAD_LIST = $(or $(PLANT_CLOCK_BAD_CASE),$(PLANT_CLOCK_BAD_WORK)/case/faults.tsv)
RELEASE12_CLOCK_BAD = PLANT_CLOCK_BAD_CASE=tests/cases/planted_clock_single_pulse/faults.tsv \
  PLANT_CLOCK_BAD_NETLIST=$(BUILD)/eco/views/ragwort_dbp.v PLANT_CLOCK_BAD_STIL=$(BUILD)/eco/atpg/ragwort_dbp.stil \
  PLANT_CLOCK_BAD_SPARES=

check-planted-clock-faults-bad:
	@mkdir -p $(PLANT_CLOCK_BAD_WORK)/case
	@$(if $(PLANT_CLOCK_BAD_CASE), \
	  awk -F'\t' '$$1 ~ /^[0-9]+$$/ { print "credited: " $$1 " " $$2 " at " $$3 "/" $$4; exit }' $(PLANT_CLOCK_BAD_CASE), \
	  python3 checks/bad_cases.py credit-clock --faults $(FAULTS_LIST) --table $(PLANT_CLOCK_WORK)/clock_faults.tsv \
	    --stil $(PLANT_CLOCK_BAD_STIL) --out $(PLANT_CLOCK_BAD_LIST)) > $(PLANT_CLOCK_BAD_WORK)/case/case.log; \
	fault=$$(sed -n 's/^credited: //p' $(PLANT_CLOCK_BAD_WORK)/case/case.log); \
	if [ -z "$$fault" ]; then \
	  cat $(PLANT_CLOCK_BAD_WORK)/case/case.log; echo "$@: FAIL (no credited clock fault in the bad case)"; exit 1; \
	fi; \
	if out=$$($(FAULTS_MAKE) check-planted-clock-faults FAULTS_LIST=$(PLANT_CLOCK_BAD_LIST) \
	    FAULTS_NETLIST=$(PLANT_CLOCK_BAD_NETLIST) FAULTS_STIL=$(PLANT_CLOCK_BAD_STIL) FAULTS_SPARES=$(PLANT_CLOCK_BAD_SPARES) \
	    PLANT_CLOCK_SITES=0 PLANT_CLOCK_WORK=$(PLANT_CLOCK_BAD_WORK) 2>&1); then \
	  echo "$$out" | grep '^check-planted-clock-faults' | tail -1; echo "$@: FAIL (the check passed the bad case)"; exit 1; \
	elif echo "$$out" | grep -qF "credited clock fault passes: $$fault ("; then \
	  echo "$$out" | grep '^credited clock fault passes\|^check-planted-clock-faults' | tail -2; \
	  echo "$@: PASS (the check caught the bad case)"; \
	else \
	  echo "$$out" | tail -5; echo "$@: FAIL (the check failed for another reason)"; exit 1; \
	fi

# UNDETECTABLE FAULT PROOFS
# The netlist with one site stuck is compared with the netlist as built, register by register
# and with the macros at their pins, under the test-mode constants, with every output but
# scan_out masked in both. Inputs other than the constants stay free. Only a verdict of
# equivalence counts as a proof. eqcheck refuses inputs in its own folder, so each proof
# folder holds its netlists one level down, and fault-proof runs in the folder that
# FAULT_PROOF names. With threads: 1 it still keeps two cores busy while it reads the
# netlists, so half of FAULTS_JOBS run at once.
PROOF_WORK ?= $(FAULTS_WORK)/proofs
PROOF_COUNT ?= 60
# AU faults are left out: each one differs for some value of a free input or a macro read,
# which the equivalence check finds, while the patterns must hold for every value.
PROOF_CLASSES ?= UD
PROOF_WALL_S ?= 600
PROOF_JOBS = $(shell expr $(FAULTS_JOBS) / 2 \| 1)

check-fault-proofs:
	@rm -rf $(PROOF_WORK) && mkdir -p $(PROOF_WORK)
	@{ echo "input_paths:"; \
	  echo "  - ['in/good.v']"; \
	  echo "  - ['in/faulty.v']"; \
	  echo "verilog_design1_top: 'ragwort_dbp'"; \
	  echo "verilog_design2_top: 'ragwort_dbp'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'reg_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {test_mode: 1, scan_en: 0, trst_n: 1}"; \
	  echo "threads: 1"; \
	  echo "budget_wall_s: $(PROOF_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(PROOF_WORK)/job.yaml
	@python3 checks/fault_proofs.py --faults $(FAULTS_LIST) --netlist $(FAULTS_NETLIST) --liberty $(FAULTS_LIBERTY) \
	  --work $(PROOF_WORK) --classes $(PROOF_CLASSES) --count $(PROOF_COUNT) --seed $(FAULTS_SEED) --jobs $(PROOF_JOBS) \
	  --timeout $$(( $(PROOF_WALL_S) + 120 )) --prove "$(FAULTS_MAKE) fault-proof PROOF_JOB=$(abspath $(PROOF_WORK))/job.yaml" \
	  | tee $(PROOF_WORK)/check.log

fault-proof:
	@work=$$(readlink -f "$$FAULT_PROOF"); \
	if [ ! -f "$$work/in/faulty.v" ] || [ ! -f "$(PROOF_JOB)" ]; then \
	  echo "proof: undecided (no job or inputs in $$FAULT_PROOF)"; exit 1; \
	fi; \
	cd "$$work" && cp $(PROOF_JOB) job.yaml || exit 1; \
	status=0; timeout $$(( $(PROOF_WALL_S) + 60 )) eqcheck --config job.yaml > verdict.txt 2>&1 || status=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' verdict.txt | tail -n 1 || true); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "Verdict: EQUIVALENT" ]; then echo "proof: equal"; \
	elif [ $$status -eq 1 ] && [ "$$verdict" = "Verdict: NOT-EQUIVALENT" ]; then \
	  echo "proof: different (at $$(sed -n 's/.*Found difference for PO: \(.*\) (index.*/\1/p' verdict.txt | head -n 3 | paste -sd ' '))"; \
	else tail -n 5 verdict.txt; echo "proof: undecided (exit $$status, $${verdict:-no verdict})"; fi

check-fault-proofs-bad:
	$(call faults_bad,$@,check-fault-proofs,FAULTS_LIST=tests/cases/proof_detectable/faults.tsv \
	  PROOF_WORK=$(FAULTS_WORK)/proofs_bad,not proved: 144280 sa0 at u_demote.cancelled\[0\]$$_DFF_P_/D (UD tied): proof: different)

# CAPTURE POWER
# The sustained workload of the bench runs on the netlist. In four states the netlist's
# ev_pred_dead stays unknown in the first cycles and the bench stops, so the block starts
# from a random power-up state, as silicon does. A few patterns then run in the pattern
# testbench to check their launch toggles. The flops of the spare list are left out, since
# their clocks are tied and no chain holds them.
POWER_WORK ?= $(FAULTS_WORK)/capture_power
POWER_SPOT ?= 6
POWER_DESIGN ?= $(ECO_DESIGN)
POWER_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')
POWER_SIM = timeout 1800 poppy sim --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps \
  --two-state=random:1 --two-state-module ragwort_dbp \
  $(FAULTS_NETLIST) $(CHECKS_CELLS) $(POWER_WORK)/stubs.v $(CHECKS_ICG) $(POWER_BENCH) \
  $(POWER_WORK)/monitor.sv --top ragwort_dbp_tb --top capture_power_monitor +test=workload
POWER_PATTERNS_SIM = timeout 1800 poppy sim --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps \
  -I $(abspath $(POWER_WORK)) $(abspath $(FAULTS_NETLIST) $(CHECKS_CELLS) $(POWER_WORK)/stubs.v $(CHECKS_ICG) \
  $(CHECKS_MODELS) checks/patterns_tb.sv $(POWER_WORK)/launch_monitor.sv) --top patterns_tb --top capture_launch_monitor

check-capture-power: $(CHECKS_CELLS) $(POWER_DESIGN)
	$(call physical_stubs,$(FAULTS_NETLIST),$(POWER_WORK)/stubs.v,check-capture-power)
	@test -f $(FAULTS_STIL) || { echo "check-capture-power: FAIL (STIL $(FAULTS_STIL) is missing)"; exit 1; }
	@python3 checks/patterns_cells.py --stil $(FAULTS_STIL) --netlist $(FAULTS_NETLIST) --cells $(CHECKS_CELLS) \
	  --out $(POWER_WORK)/patterns_cells.svh > $(POWER_WORK)/patterns_cells.log \
	  || { cat $(POWER_WORK)/patterns_cells.log; echo "check-capture-power: FAIL (no cell include)"; exit 1; }
	@python3 checks/capture_power.py --patterns $(FAULTS_PATTERNS) --netlist $(FAULTS_NETLIST) \
	  --liberty $(FAULTS_LIBERTY) --monitor $(POWER_WORK)/monitor.sv --work $(POWER_WORK) --simulate "$(POWER_SIM)" \
	  --stil $(FAULTS_STIL) --launch-monitor $(POWER_WORK)/launch_monitor.sv --run-patterns "$(POWER_PATTERNS_SIM)" \
	  --spot $(POWER_SPOT) --seed $(FAULTS_SEED) $(if $(FAULTS_SPARES),--spares $(FAULTS_SPARES)) | tee $(POWER_WORK)/check.log

check-capture-power-bad:
	$(call faults_bad,$@,check-capture-power,FAULTS_PATTERNS=tests/cases/capture_hot/patterns.txt \
	  POWER_WORK=$(FAULTS_WORK)/capture_power_bad,check-capture-power: FAIL .1 patterns over 1.25 times)

# ALL
check-atpg-faults: check-planted-faults check-fault-proofs check-capture-power

check-atpg-faults-bad: check-planted-faults-bad check-fault-proofs-bad check-capture-power-bad

.PHONY: check-planted-faults check-planted-faults-bad check-planted-clock-faults check-planted-clock-faults-bad \
  check-fault-proofs fault-proof check-fault-proofs-bad \
  check-capture-power check-capture-power-bad check-atpg-faults check-atpg-faults-bad
