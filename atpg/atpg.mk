# PRODUCTION PATTERNS
# Generated from the netlist and chain order file of the ECO layout's hand-off views. The
# generator is compiled here, and every result goes to ATPG_DIR. A stage runs again when the
# content of its inputs changes.
ATPG_DIR ?= $(ECO_DIR)/atpg
ATPG_NETLIST ?= $(ECO_DIR)/views/ragwort_dbp.v
ATPG_CHAINS ?= $(ECO_DIR)/views/ragwort_dbp.scan_chains.tsv
ATPG_SDC ?= constraints/modes/capture.sdc
ATPG_PENDING ?= signoff/pending
ATPG_THREADS ?= 4
ATPG_SEED ?= 1
ATPG_CLASSES ?= chain,stuck,transition,macro
ATPG_ARGS ?=
ATPG_REPORT_ARGS ?=
ATPG_SOURCES = $(wildcard atpg/engine/*.cpp atpg/engine/*.h)
ATPG_LIBERTY = $(shell python3 checks/scenes.py liberty TT) \
  $(foreach macro,$(call design," ".join(d["macros"])),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ATPG_CXXFLAGS = -O2 -std=c++17 -pthread

ATPG_ENGINE = $(ATPG_DIR)/bin/atpg

# The checks of the patterns take the same netlist and STIL file.
ATPG_STIL = $(ATPG_DIR)/ragwort_dbp.stil
PATTERNS_NETLIST ?= $(ATPG_NETLIST)
PATTERNS_STIL ?= $(ATPG_STIL)
PATTERNS_WORK ?= $(ATPG_DIR)/sim
FAULTS_NETLIST ?= $(ATPG_NETLIST)
FAULTS_STIL ?= $(ATPG_STIL)
FAULTS_LIST ?= $(ATPG_DIR)/faults.tsv
FAULTS_PATTERNS ?= $(ATPG_DIR)/patterns.txt
FAULTS_SPARES ?= $(ATPG_SPARES)

$(ATPG_DIR)/bin/sources.hash: FORCE
	$(call content_hash,$(ATPG_SOURCES),$(ATPG_CXXFLAGS) $(shell g++ -dumpfullversion))

$(ATPG_ENGINE): $(ATPG_DIR)/bin/sources.hash
	g++ $(ATPG_CXXFLAGS) -o $@ $(filter %.cpp,$(ATPG_SOURCES)) -lcadical

# MASKS
# Endpoints that the capture mode does not time at their clock's period, and the pins of its
# two-cycle paths. ATPG_MASKS_CROSSING=held unmasks the crossing endpoints whose own-clock
# paths are timed at the period, and masked keeps every crossing endpoint masked.
ATPG_MASKS_CROSSING ?= masked

$(ATPG_DIR)/masks.hash: FORCE
	$(call content_hash,flow/atpg_masks.tcl $(ATPG_NETLIST) $(ATPG_SDC) constraints/ragwort_dbp.sdc,crossing $(ATPG_MASKS_CROSSING))

$(ATPG_DIR)/masks.tsv: $(ATPG_DIR)/masks.hash
	@MASKS_LIBERTY="$(ATPG_LIBERTY)" MASKS_NETLIST=$(ATPG_NETLIST) MASKS_SDC=$(ATPG_SDC) MASKS_OUT=$@.new \
	  MASKS_CROSSING=$(ATPG_MASKS_CROSSING) $(CHECKS_TIMER) flow/atpg_masks.tcl > $(ATPG_DIR)/masks.log 2>&1 \
	  || { tail -n 20 $(ATPG_DIR)/masks.log; exit 1; }
	@grep '^masks:' $(ATPG_DIR)/masks.log
	@mv $@.new $@

# A multicycle path inside clk, which the script must refuse
atpg-masks-bad:
	@mkdir -p $(ATPG_DIR)
	@if MASKS_LIBERTY="$(ATPG_LIBERTY)" MASKS_NETLIST=$(ATPG_NETLIST) MASKS_SDC=tests/cases/atpg_multicycle/capture.sdc \
	    MASKS_OUT=$(ATPG_DIR)/masks_bad.tsv MASKS_CROSSING=$(ATPG_MASKS_CROSSING) \
	    $(CHECKS_TIMER) flow/atpg_masks.tcl > $(ATPG_DIR)/masks_bad.log 2>&1; then \
	  echo "atpg-masks-bad: FAIL (the masks passed a multicycle path inside clk)"; exit 1; \
	elif grep -q 'exception that the masks do not handle: set_multicycle_path' $(ATPG_DIR)/masks_bad.log; then \
	  echo "atpg-masks-bad: PASS (the masks refused the multicycle path)"; \
	else \
	  tail -n 5 $(ATPG_DIR)/masks_bad.log; echo "atpg-masks-bad: FAIL (the masks failed for another reason)"; exit 1; \
	fi

# A two-cycle path given with -from as well as -through pins, which the script must refuse too
atpg-masks-through-bad:
	@mkdir -p $(ATPG_DIR)
	@if MASKS_LIBERTY="$(ATPG_LIBERTY)" MASKS_NETLIST=$(ATPG_NETLIST) MASKS_SDC=tests/cases/atpg_multicycle_through/capture.sdc \
	    MASKS_OUT=$(ATPG_DIR)/masks_through_bad.tsv MASKS_CROSSING=$(ATPG_MASKS_CROSSING) \
	    $(CHECKS_TIMER) flow/atpg_masks.tcl > $(ATPG_DIR)/masks_through_bad.log 2>&1; then \
	  echo "atpg-masks-through-bad: FAIL (the masks passed a multicycle path with -from and -through)"; exit 1; \
	elif grep -q 'exception that the masks do not handle: set_multicycle_path.*-from' $(ATPG_DIR)/masks_through_bad.log; then \
	  echo "atpg-masks-through-bad: PASS (the masks refused the multicycle path with -from and -through)"; \
	else \
	  tail -n 5 $(ATPG_DIR)/masks_through_bad.log; echo "atpg-masks-through-bad: FAIL (the masks failed for another reason)"; exit 1; \
	fi

# The tck to clk bound written to one endpoint pin in place of the clocks, which the held rule
# must refuse. The masked rule does not read bounds, so this case always runs held.
atpg-masks-endpoint-bad:
	@mkdir -p $(ATPG_DIR)
	@if MASKS_LIBERTY="$(ATPG_LIBERTY)" MASKS_NETLIST=$(ATPG_NETLIST) MASKS_SDC=tests/cases/atpg_crossing_endpoint/capture.sdc \
	    MASKS_OUT=$(ATPG_DIR)/masks_endpoint_bad.tsv MASKS_CROSSING=held \
	    $(CHECKS_TIMER) flow/atpg_masks.tcl > $(ATPG_DIR)/masks_endpoint_bad.log 2>&1; then \
	  echo "atpg-masks-endpoint-bad: FAIL (the masks passed a crossing bound written to an endpoint)"; exit 1; \
	elif grep -q 'exception written to an endpoint, which would retime its own-clock paths: set_max_delay.*-to \[get_pins' \
	    $(ATPG_DIR)/masks_endpoint_bad.log; then \
	  echo "atpg-masks-endpoint-bad: PASS (the masks refused the bound written to an endpoint)"; \
	else \
	  tail -n 5 $(ATPG_DIR)/masks_endpoint_bad.log; echo "atpg-masks-endpoint-bad: FAIL (the masks failed for another reason)"; exit 1; \
	fi

.PHONY: atpg-masks-endpoint-bad

# MODEL
# Inputs that the tester holds at a value of the generator's choice through each capture,
# comma-separated (tms from release 1.4). Empty for release 1.3.
ATPG_DRIVEN ?=
# The spare cell list of the views. Its flops have tied clocks and stay off the chains, and
# every fault on its cells is unused. Empty for release 1.3.
ATPG_SPARES ?=

$(ATPG_DIR)/model.hash: FORCE
	$(call content_hash,atpg/model.py checks/liberty.py checks/scenes.py $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_SPARES),$(if $(ATPG_DRIVEN),driven $(ATPG_DRIVEN)))

$(ATPG_DIR)/model.txt: $(ATPG_DIR)/model.hash
	python3 atpg/model.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) $(if $(ATPG_DRIVEN),--driven $(ATPG_DRIVEN)) \
	  $(if $(ATPG_SPARES),--spares $(ATPG_SPARES)) --out $@ > $(ATPG_DIR)/model.log 2>&1 || { tail -n 20 $(ATPG_DIR)/model.log; exit 1; }
	@cat $(ATPG_DIR)/model.log

# Two spare clusters with spare_1_flop left out of the list, whose tied clock the front end
# must refuse
atpg-model-spares-bad:
	@mkdir -p $(ATPG_DIR)
	@if python3 atpg/model.py --netlist tests/cases/spare_unlisted/ragwort_dbp.v --chains tests/cases/spare_unlisted/scan_chains.tsv \
	    --spares tests/cases/spare_unlisted/spare_cells.tsv --out $(ATPG_DIR)/model_spares_bad.txt \
	    > $(ATPG_DIR)/model_spares_bad.log 2>&1; then \
	  echo "atpg-model-spares-bad: FAIL (the model took a flop with a tied clock that the spare list lacks)"; exit 1; \
	elif grep -qx 'model: FAIL (the clock path from spare_1_flop/CLK passes spare_1_tie_low (TIELOx1_ASAP7_75t_R), which is neither a buffer, an inverter nor a clock gate)' \
	    $(ATPG_DIR)/model_spares_bad.log; then \
	  echo "atpg-model-spares-bad: PASS (the model refused the unlisted spare flop)"; \
	else \
	  tail -n 3 $(ATPG_DIR)/model_spares_bad.log; echo "atpg-model-spares-bad: FAIL (the model failed for another reason)"; exit 1; \
	fi

.PHONY: atpg-model-spares-bad

# GENERATION
# A conflict limit here gives every target that a phase leaves aborted one more attempt at it.
# Empty for release 1.3.
ATPG_ABORT_PASS ?=
ATPG_GENERATE_ARGS = --classes $(ATPG_CLASSES) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
  $(if $(ATPG_ABORT_PASS),--abort-pass-conflicts $(ATPG_ABORT_PASS)) $(ATPG_ARGS)

# The run follows the content of the model and masks, the engine's sources and the arguments,
# not the dates of the files, which a rebuilt model of the same content would renew.
$(ATPG_DIR)/generate.hash: $(ATPG_ENGINE) $(ATPG_DIR)/model.txt $(ATPG_DIR)/masks.tsv FORCE
	$(call content_hash,$(ATPG_DIR)/bin/sources.hash $(ATPG_DIR)/model.txt $(ATPG_DIR)/masks.tsv,$(strip $(ATPG_GENERATE_ARGS)))

$(ATPG_DIR)/faults.tsv: $(ATPG_DIR)/generate.hash | $(ATPG_ENGINE) $(ATPG_DIR)/model.txt $(ATPG_DIR)/masks.tsv
	$(ATPG_ENGINE) --model $(ATPG_DIR)/model.txt --masks $(ATPG_DIR)/masks.tsv \
	  --patterns $(ATPG_DIR)/patterns.txt --faults $@.new $(ATPG_GENERATE_ARGS) > $(ATPG_DIR)/generate.log 2>&1 \
	  || { tail -n 30 $(ATPG_DIR)/generate.log; exit 1; }
	@mv $@.new $@

$(ATPG_DIR)/patterns.txt: $(ATPG_DIR)/faults.tsv ;

# TESTER VIEW
$(ATPG_STIL): atpg/stil.py $(ATPG_DIR)/patterns.txt
	python3 atpg/stil.py --model $(ATPG_DIR)/model.txt --patterns $(ATPG_DIR)/patterns.txt --out $@.new
	@mv $@.new $@

atpg-stil: $(ATPG_STIL)

# The patterns of a model with driven inputs, their driven records taken out, which the writer
# must refuse
atpg-stil-driven-bad: $(ATPG_DIR)/patterns.txt
	@grep -q '^port [^ ]* in driven$$' $(ATPG_DIR)/model.txt \
	  || { echo "atpg-stil-driven-bad: FAIL (the model of $(ATPG_DIR) has no driven input)"; exit 1; }
	@grep -v '^driven ' $(ATPG_DIR)/patterns.txt > $(ATPG_DIR)/patterns_driven_bad.txt
	@if python3 atpg/stil.py --model $(ATPG_DIR)/model.txt --patterns $(ATPG_DIR)/patterns_driven_bad.txt \
	    --out $(ATPG_DIR)/driven_bad.stil > $(ATPG_DIR)/driven_bad.log 2>&1; then \
	  echo "atpg-stil-driven-bad: FAIL (the writer took patterns without their driven inputs)"; exit 1; \
	elif grep -q 'pattern without driven record' $(ATPG_DIR)/driven_bad.log; then \
	  echo "atpg-stil-driven-bad: PASS (the writer refused the patterns without their driven inputs)"; \
	else \
	  tail -n 3 $(ATPG_DIR)/driven_bad.log; echo "atpg-stil-driven-bad: FAIL (the writer failed for another reason)"; exit 1; \
	fi
	@rm -f $(ATPG_DIR)/patterns_driven_bad.txt

.PHONY: atpg-stil-driven-bad

# COVERAGE
# Fails on a missed target that signoff/pending does not list. The transition faults of the
# clock network are credited from the table of planted clock faults where it has been written.
ATPG_CLOCK_TABLE ?= $(ATPG_DIR)/checks/planted_clock/clock_faults.tsv

atpg-report: $(ATPG_STIL)
	python3 atpg/report.py --model $(ATPG_DIR)/model.txt --faults $(ATPG_DIR)/faults.tsv \
	  --patterns $(ATPG_DIR)/patterns.txt --masks $(ATPG_DIR)/masks.tsv --pending $(ATPG_PENDING) \
	  --log $(ATPG_DIR)/generate.log $(if $(wildcard $(ATPG_CLOCK_TABLE)),--clock-table $(ATPG_CLOCK_TABLE)) \
	  --boundary $(ATPG_DIR)/boundary.tsv --out $(ATPG_DIR)/coverage.rpt $(ATPG_REPORT_ARGS)

atpg-report-bad:
	@if out=$$(python3 atpg/report.py --model tests/cases/atpg_port_strobe/model.txt \
	    --faults tests/cases/atpg_port_strobe/faults.tsv --patterns tests/cases/atpg_port_strobe/patterns.txt \
	    --pending $(ATPG_PENDING) --out $(BUILD)/atpg_port_strobe.rpt 2>&1); then \
	  echo "$$out" | tail -3; echo "atpg-report-bad: FAIL (the report passed a transition fault credited at a port)"; exit 1; \
	elif echo "$$out" | grep -q 'transition detection credited at the port'; then \
	  echo "$$out" | grep 'credited at the port' | head -1; echo "atpg-report-bad: PASS (the report caught the port strobe)"; \
	else \
	  echo "$$out" | tail -5; echo "atpg-report-bad: FAIL (the report failed for another reason)"; exit 1; \
	fi

atpg: atpg-report

# SHORT FORM
# Stuck-at patterns on the placed release 1.0 netlist with the chain order of its stitch, then
# the parallel simulation and a few planted faults, with release 1.3's generator settings and no
# spare list. The targets are not judged on this set.
ATPG_CI = $(MAKE) --no-print-directory ATPG_DIR=$(BUILD)/ci/atpg ATPG_NETLIST=$(PLACED_NETLIST) \
  ATPG_CHAINS=$(LAYOUT_DIR)/reports/scan_chains.tsv ATPG_CLASSES=chain,stuck ATPG_SPARES= \
  ATPG_MASKS_CROSSING=masked ATPG_DRIVEN= ATPG_ABORT_PASS= ATPG_THREADS=4 ATPG_REPORT_ARGS=--no-targets

atpg-ci:
	$(ATPG_CI) atpg-report
	$(ATPG_CI) patterns-sim-parallel
	$(ATPG_CI) check-planted-faults PLANT_COUNT=8

# Every check of the patterns on the ECO layout's netlist, each run even when one before it
# fails: coverage and targets, the simulations, planted faults, proofs and capture power,
# and the bad case of each.
# Release 1.2's patterns have no two-cycle path and no clock credit, so they keep their own
# list, and so does release 1.3.
RELEASE12_CHECKS = atpg-report atpg-report-bad atpg-masks-bad \
  patterns-sim-parallel patterns-sim-serial patterns-sim-random patterns-sim-bad \
  check-planted-faults check-planted-faults-bad check-fault-proofs check-fault-proofs-bad \
  check-launch-power check-capture-power-bad check-capture-ir-bad

RELEASE13_CHECKS = check-planted-clock-faults atpg-report atpg-report-bad atpg-masks-bad atpg-masks-through-bad \
  patterns-sim-parallel patterns-sim-serial patterns-sim-random patterns-sim-bad \
  patterns-sim-stale patterns-sim-stale-bad \
  check-planted-faults check-planted-faults-bad check-planted-clock-faults-bad \
  check-fault-proofs check-fault-proofs-bad \
  check-launch-power check-capture-power-bad check-capture-ir-bad

# Release 1.4 adds the bad cases of the held masks, the driven inputs and the spare list.
ATPG_CHECKS ?= $(RELEASE13_CHECKS) atpg-masks-endpoint-bad atpg-stil-driven-bad atpg-model-spares-bad

# LAUNCH POWER
# Patterns over 1.25 times the workload's flop toggles a cycle pass only when the static IR run
# on the activity of the worst of them passes too. The toggle check must fail for that reason
# alone.
check-launch-power:
	@mkdir -p $(ATPG_DIR)
	@if $(MAKE) --no-print-directory check-capture-power > $(ATPG_DIR)/launch_power.log 2>&1; then \
	  grep '^workload:\|^worst\|^check-capture-power' $(ATPG_DIR)/launch_power.log; \
	  echo "check-launch-power: PASS (no pattern over the limit)"; \
	elif grep -Eq "^check-capture-power: FAIL \\([0-9]+ patterns over [0-9.]+ times the workload's [0-9.]+ toggles a cycle, limit [0-9]+; worst [0-9]+ with [0-9]+, [0-9.]+ times\\)$$" \
	    $(ATPG_DIR)/launch_power.log; then \
	  grep '^workload:\|^worst\|^check-capture-power' $(ATPG_DIR)/launch_power.log; \
	  $(MAKE) --no-print-directory check-capture-ir \
	    && echo "check-launch-power: PASS (over the toggle limit, and the IR run of the worst pattern passed)"; \
	else \
	  tail -n 5 $(ATPG_DIR)/launch_power.log; echo "check-launch-power: FAIL"; exit 1; \
	fi

atpg-checks:
	@status=0; \
	for target in $(ATPG_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "atpg-checks: $$target failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: check-launch-power atpg atpg-stil atpg-ci atpg-report atpg-report-bad atpg-masks-bad atpg-masks-through-bad atpg-checks
