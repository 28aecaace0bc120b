# PRODUCTION PATTERNS IN THE SIMULATOR
# The bench reads the STIL file at run time. Cell models, stubs and the clock-gate and macro
# models are those of checks.mk, which must be included before this file.
PATTERNS_NETLIST ?= $(BUILD)/eco/views/ragwort_dbp.v
PATTERNS_STIL ?= $(BUILD)/eco/views/ragwort_dbp.stil
PATTERNS_WORK ?= $(BUILD)/eco/atpg/sim
PATTERNS_SOURCES ?=
PATTERNS_CELLS ?= $(CHECKS_CELLS)
PATTERNS_THREADS ?= 2
PATTERNS_TIMEOUT ?= 1800
PATTERNS_SERIAL_PER_CLASS ?= 32
PATTERNS_RANDOM_SEED ?= 1
PATTERNS_ARGS ?= +mode=parallel +stil=$(abspath $(PATTERNS_STIL))

# Each run builds from the argument file, and the cache keeps the built image, so runs
# with other plusargs on the same sources start from it.
# $(1) work folder
patterns_sim = timeout $(PATTERNS_TIMEOUT) poppy sim --seed 1 --threads $(PATTERNS_THREADS) \
  --build-threads $(PATTERNS_THREADS) --timescale 1ns/1ps --cache $(abspath $(1))/cache -f $(abspath $(1))/compile.f
PATTERNS_SIM = $(call patterns_sim,$(PATTERNS_WORK))

# COMPILE
# $(1) netlist, $(2) work folder, $(3) target name
define patterns_compile
	$(call physical_stubs,$(1),$(2)/stubs.v,$(3))
	@test -f $(PATTERNS_STIL) || { echo "$(3): FAIL (STIL $(PATTERNS_STIL) is missing)"; exit 1; }
	@python3 checks/patterns_cells.py --stil $(PATTERNS_STIL) --netlist $(1) \
	  --cells $(PATTERNS_CELLS) --out $(2)/patterns_cells.svh
	@printf '%s\n' --top patterns_tb +incdir+$(abspath $(2)) \
	  $(abspath $(PATTERNS_SOURCES) $(1) $(PATTERNS_CELLS) $(2)/stubs.v \
	  $(CHECKS_ICG) $(CHECKS_MODELS) checks/patterns_tb.sv) > $(2)/compile.f
	@if $(call patterns_sim,$(2)) --lint-only > $(2)/compile.log 2>&1; then \
	  echo "$(3): compiled ($(2)/compile.f)"; \
	else \
	  tail -5 $(2)/compile.log; echo "$(3): FAIL (compile, log $(2)/compile.log)"; exit 1; \
	fi
endef

patterns-compile: $(PATTERNS_CELLS)
	$(call patterns_compile,$(PATTERNS_NETLIST),$(PATTERNS_WORK),$@)

# RUNS
# $(1) log name, $(2) plusargs
define patterns_run
	@log=$(PATTERNS_WORK)/$(1).log; start=$$(date +%s); \
	$(PATTERNS_SIM) $(2) > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^PATTERNS PASS' $$log; then \
	  echo "$@: PASS ($$(sed -n 's/^PATTERNS PASS: //p' $$log), $$seconds s)"; \
	else \
	  grep '^mismatch' $$log | head -8; \
	  verdict=$$(grep -o 'PATTERNS FAIL: .*' $$log | head -1); \
	  echo "$@: FAIL ($${verdict:-no verdict, exit $$status}; log $$log)"; exit 1; \
	fi
endef

patterns-sim-parallel: patterns-compile
	$(call patterns_run,parallel,+mode=parallel +stil=$(abspath $(PATTERNS_STIL)))

patterns-sim-serial: patterns-compile
	$(call patterns_run,serial,+mode=serial +serial_per_class=$(PATTERNS_SERIAL_PER_CLASS) \
	  +stil=$(abspath $(PATTERNS_STIL)))

patterns-sim-random: patterns-compile
	$(call patterns_run,random,+mode=random +random_seed=$(PATTERNS_RANDOM_SEED) \
	  +stil=$(abspath $(PATTERNS_STIL)))

# Any plusargs on the same compile.
patterns-run: patterns-compile
	$(call patterns_run,run,$(PATTERNS_ARGS))

# BAD CASE
# One expected scan_out bit of a copy of the STIL is flipped, in the unload of the last
# pattern, and the parallel and serial runs must each fail with a mismatch at that flop and no
# other. The serial choice takes the last pattern of every class and clock that it draws from.
PATTERNS_BAD = $(PATTERNS_WORK)/bad

patterns-sim-bad: patterns-compile
	@mkdir -p $(PATTERNS_BAD)
	@python3 checks/patterns_cells.py --stil $(PATTERNS_STIL) --flip $(PATTERNS_BAD)/flipped.stil \
	  > $(PATTERNS_BAD)/flip.txt || { cat $(PATTERNS_BAD)/flip.txt; echo "patterns-sim-bad: FAIL (no bit to flip)"; exit 1; }
	@where=$$(sed -n 's/^flipped: //p' $(PATTERNS_BAD)/flip.txt); \
	for mode in parallel serial; do \
	  log=$(PATTERNS_BAD)/$$mode.log; choice=; \
	  [ $$mode = serial ] && choice=+serial_per_class=$(PATTERNS_SERIAL_PER_CLASS); \
	  if $(PATTERNS_SIM) +mode=$$mode $$choice +stil=$(abspath $(PATTERNS_BAD))/flipped.stil > $$log 2>&1; then \
	    echo "patterns-sim-bad: FAIL (the $$mode run passed with $$where flipped; log $$log)"; exit 1; \
	  elif grep -q "^PATTERNS FAIL: $$mode, 1 mismatches" $$log && grep -qF "mismatch: $$where:" $$log; then \
	    echo "patterns-sim-bad: the $$mode run caught $$where flipped"; \
	  else \
	    grep '^mismatch\|^PATTERNS' $$log | head -5; \
	    echo "patterns-sim-bad: FAIL (the $$mode run failed for another reason; log $$log)"; exit 1; \
	  fi; \
	done; \
	echo "patterns-sim-bad: PASS (both runs caught the flipped bit and nothing else)"

# PLANTED FAULT
# One fault of the copy of the netlist that the planted-fault check writes (planted.v there),
# switched on with the plusargs of that check: +planted=N, serial shifting and a stop at the
# first mismatch. PATTERNS_STIL may be one of the check's copies with the fault's pattern
# alone. The fault must make the run fail with a mismatch, and the run with no fault (-1)
# must pass.
PATTERNS_PLANTED_NETLIST ?= $(PLANT_WORK)/planted.v
PATTERNS_PLANTED_WORK ?= $(PATTERNS_WORK)/planted
PATTERNS_PLANTED ?= -1
PATTERNS_PLANTED_MODE ?= serial

patterns-sim-planted: $(PATTERNS_CELLS)
	$(call patterns_compile,$(PATTERNS_PLANTED_NETLIST),$(PATTERNS_PLANTED_WORK),$@)
	@log=$(PATTERNS_PLANTED_WORK)/fault_$(PATTERNS_PLANTED)_$(PATTERNS_PLANTED_MODE).log; start=$$(date +%s); \
	$(call patterns_sim,$(PATTERNS_PLANTED_WORK)) +mode=$(PATTERNS_PLANTED_MODE) +stil=$(abspath $(PATTERNS_STIL)) \
	  +planted=$(PATTERNS_PLANTED) $(if $(filter-out -%,$(PATTERNS_PLANTED)),+max_mismatches=1) > $$log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	pass=$$(sed -n 's/^PATTERNS PASS: //p' $$log); fail=$$(sed -n 's/^PATTERNS FAIL: //p' $$log | head -1); \
	if [ $(PATTERNS_PLANTED) -lt 0 ] && [ $$status -eq 0 ] && [ -n "$$pass" ]; then \
	  echo "$@: PASS (no fault planted: $$pass, $$seconds s)"; \
	elif [ $(PATTERNS_PLANTED) -ge 0 ] && [ -n "$$pass" ]; then \
	  echo "$@: FAIL (fault $(PATTERNS_PLANTED) passes the patterns: $$pass; log $$log)"; exit 1; \
	elif [ $(PATTERNS_PLANTED) -ge 0 ] && grep -q '^mismatch' $$log && echo "$$fail" | grep -q ', [1-9][0-9]* mismatches'; then \
	  echo "$@: PASS (fault $(PATTERNS_PLANTED) detected: $$fail, $$seconds s)"; \
	else \
	  grep '^mismatch' $$log | head -8; \
	  echo "$@: FAIL ($${fail:-no verdict, exit $$status}; log $$log)"; exit 1; \
	fi

# STALE TWO-CYCLE PATHS
# The parallel run once more on a copy of the netlist in which every through-pin of the capture
# mode's two-cycle paths (the "through" lines of the masks file, or a list of instance/pin)
# sees, at each capture pulse after the first, the value its net had before the pulse before.
# A pattern that strobes a value launched through such a pin at the pulse before mismatches.
# STALE_PATTERNS keeps only the given patterns (indices, or a file of them), and STALE_ARGS
# takes +stale_window_ps=N to let a pin go N ps after a pulse.
STALE_THROUGH ?= $(ATPG_DIR)/masks.tsv
STALE_WORK ?= $(PATTERNS_WORK)/stale
STALE_PATTERNS ?=
STALE_ARGS ?=
STALE_STIL = $(if $(STALE_PATTERNS),$(STALE_WORK)/patterns.stil,$(PATTERNS_STIL))

patterns-sim-stale: $(PATTERNS_CELLS)
	@mkdir -p $(STALE_WORK)
	@test -f $(PATTERNS_STIL) || { echo "$@: FAIL (STIL $(PATTERNS_STIL) is missing)"; exit 1; }
	@python3 checks/stale_paths.py --through $(STALE_THROUGH) --netlist $(PATTERNS_NETLIST) \
	  --liberty $(shell python3 checks/scenes.py liberty TT) --out $(STALE_WORK)/stale.v \
	  $(if $(STALE_PATTERNS),--stil $(PATTERNS_STIL) --patterns "$(STALE_PATTERNS)" --stil-out $(STALE_WORK)/patterns.stil)
	$(call physical_stubs,$(PATTERNS_NETLIST),$(STALE_WORK)/stubs.v,$@)
	@python3 checks/patterns_cells.py --stil $(PATTERNS_STIL) --netlist $(PATTERNS_NETLIST) \
	  --cells $(PATTERNS_CELLS) --out $(STALE_WORK)/patterns_cells.svh > $(STALE_WORK)/patterns_cells.log \
	  || { cat $(STALE_WORK)/patterns_cells.log; echo "$@: FAIL (no cell include)"; exit 1; }
	@printf '%s\n' --top patterns_tb +incdir+$(abspath $(STALE_WORK)) \
	  $(abspath $(PATTERNS_SOURCES) $(STALE_WORK)/stale.v $(PATTERNS_CELLS) $(STALE_WORK)/stubs.v \
	  $(CHECKS_ICG) $(CHECKS_MODELS) checks/patterns_tb.sv) > $(STALE_WORK)/compile.f
	@python3 checks/stale_paths.py --log $(STALE_WORK)/stale.log --timeout $(PATTERNS_TIMEOUT) \
	  --simulate "$(call patterns_sim,$(STALE_WORK)) +mode=parallel +stil=$(abspath $(STALE_STIL)) $(STALE_ARGS)"

# BAD CASE OF THE STALE PATHS
# The bad input is drawn from the fault list and STIL file of the release under check. The
# inputs of three combinational cells whose clk transition faults the patterns detect are given
# as two-cycle through-pins, and only the patterns that detect them run. With release 1.4's
# patterns (8 threads, seed 1) these are faults 5286, 238822 and 491710 and patterns 4648, 8794
# and 8803. STALE_BAD_CASE names a folder with its own through.txt and patterns.txt instead.
# RELEASE12_STALE_BAD runs release 1.3's hand-made case, pins of release 1.1's netlist with
# release 1.2's patterns, on that release's build.
STALE_BAD_CASE ?=
STALE_BAD_FAULTS ?= $(ATPG_DIR)/faults.tsv
STALE_BAD_NETLIST ?= $(PATTERNS_NETLIST)
STALE_BAD_STIL ?= $(PATTERNS_STIL)
STALE_BAD_WORK = $(STALE_WORK)_bad
STALE_BAD_INPUT = $(or $(STALE_BAD_CASE),$(STALE_BAD_WORK)/case)
RELEASE12_STALE_BAD = STALE_BAD_CASE=tests/cases/stale_fresh STALE_BAD_NETLIST=$(BUILD)/eco/views/ragwort_dbp.v \
  STALE_BAD_STIL=$(BUILD)/eco/atpg/ragwort_dbp.stil

patterns-sim-stale-bad:
	@mkdir -p $(STALE_BAD_WORK)/case
	$(if $(STALE_BAD_CASE),,@python3 checks/bad_cases.py stale-fresh --faults $(STALE_BAD_FAULTS) --stil $(STALE_BAD_STIL) \
	  --masks $(STALE_THROUGH) --liberty $(shell python3 checks/scenes.py liberty TT) \
	  --through-out $(STALE_BAD_WORK)/case/through.txt --patterns-out $(STALE_BAD_WORK)/case/patterns.txt \
	  || { echo "$@: FAIL (no bad input drawn from $(STALE_BAD_FAULTS))"; exit 1; })
	@if out=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) patterns-sim-stale \
	    STALE_THROUGH=$(STALE_BAD_INPUT)/through.txt STALE_PATTERNS=$(STALE_BAD_INPUT)/patterns.txt STALE_WORK=$(STALE_BAD_WORK) \
	    PATTERNS_NETLIST=$(STALE_BAD_NETLIST) PATTERNS_STIL=$(STALE_BAD_STIL) 2>&1); then \
	  echo "$$out" | tail -3; echo "$@: FAIL (the check passed patterns that rely on fresh values)"; exit 1; \
	elif echo "$$out" | grep -q '^patterns-sim-stale: FAIL (the patterns rely on a value launched at the pulse before'; then \
	  echo "$$out" | grep '^mismatch' | head -3; echo "$@: PASS (the check caught the patterns that rely on fresh values)"; \
	else \
	  echo "$$out" | tail -5; echo "$@: FAIL (the check failed for another reason)"; exit 1; \
	fi

.PHONY: patterns-compile patterns-sim-parallel patterns-sim-serial patterns-sim-random patterns-run \
  patterns-sim-bad patterns-sim-planted patterns-sim-stale patterns-sim-stale-bad
