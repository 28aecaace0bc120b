# RELEASE 1.5 BIST RESULTS
# The fourth patch goes on top of the release 1.4 RTL and bench, in a copy of its own, so that
# build/eco3 stays as release 1.4 was built.
ECO4_DIR = $(BUILD)/eco4
ECO4_SRC = $(ECO4_DIR)/src
ECO4_PATCHES = $(ECO3_PATCHES) eco/results.patch
ECO4_NEW_FILES = $(ECO3_NEW_FILES)
ECO4_RTL = $(addprefix $(ECO4_SRC)/,$(filter-out $(lastword $(RTL)),$(RTL)) $(ECO4_NEW_FILES) $(lastword $(RTL)))
ECO4_DESIGN = $(ECO4_DIR)/design.json

$(ECO4_DIR)/src.hash: FORCE
	$(call content_hash,$(ECO4_PATCHES) $(RTL) $(wildcard tb/*.sv tb/models/*.sv tb/cells/*.sv) design.json,)

$(ECO4_DESIGN): $(ECO4_DIR)/src.hash
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do \
	  patch -d $(ECO4_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  src = sys.argv[1] + "/"; \
	  files = d["files"][:-1] + sys.argv[3].split() + d["files"][-1:]; \
	  d["files"] = [src + f for f in files]; \
	  d["bench"]["files"] = [src + f for f in d["bench"]["files"]]; \
	  d["model"] = src + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO4_SRC) $@ "$(ECO4_NEW_FILES)"

eco4-source: $(ECO4_DESIGN)

# SYNTHESIS OF THE FOURTH COPY
# The reference for the metal change and for the sign-off's equivalence check.
ECO4_NETLIST = $(ECO4_DIR)/synth/ragwort_dbp.v

eco4-synth: $(ECO4_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO4_DIR)/synth RTL="$(ECO4_RTL)"

.PHONY: eco4-source eco4-synth

# TEST POINT RUN
# Release 1.4's run of the observation points and its bad case, on the sources of release 1.5
ECO4_TP_DIR = $(ECO4_DIR)/testpoints
eco4-testpoints eco4-testpoints-bad: ECO3_BENCH_FILES = $(addprefix $(ECO4_SRC)/,$(BENCH_FILES))
eco4-testpoints eco4-testpoints-bad: ECO3_BENCH_CELLS = $(addprefix $(ECO4_SRC)/,$(BENCH_CELLS))

eco4-testpoints: $(ECO4_DESIGN)
	$(call eco3_testpoints,$(ECO4_TP_DIR),$(ECO4_RTL),$(ECO4_TP_DIR)/testpoints.log)
	@grep '^bypass \|^observation ' $(ECO4_TP_DIR)/testpoints.log || true
	@if [ "$$(grep -v '^- \|^exit ' $(ECO4_TP_DIR)/testpoints.log | tail -n 1)" = "BENCH PASS" ] \
	    && grep -qx 'exit 0' $(ECO4_TP_DIR)/testpoints.log && ! grep -q 'BENCH FAIL\|%Error' $(ECO4_TP_DIR)/testpoints.log \
	    && grep -q '^observation points: .* cycles, [0-9]* of them seen at 0 and 1$$' $(ECO4_TP_DIR)/testpoints.log; then \
	  echo "eco4-testpoints: PASS"; \
	else \
	  grep -m5 'BENCH FAIL\|%Error' $(ECO4_TP_DIR)/testpoints.log; tail -3 $(ECO4_TP_DIR)/testpoints.log; \
	  echo "eco4-testpoints: FAIL"; exit 1; \
	fi

eco4-testpoints-bad: $(ECO4_DESIGN)
	rm -rf $(ECO4_TP_DIR)/bad
	mkdir -p $(ECO4_TP_DIR)/bad
	sed '$(ECO3_TP_BAD_EDIT)' $(ECO4_SRC)/$(ECO3_TP_BAD_FILE) > $(ECO4_TP_DIR)/bad/$(notdir $(ECO3_TP_BAD_FILE))
	@test "$$(diff $(ECO4_SRC)/$(ECO3_TP_BAD_FILE) $(ECO4_TP_DIR)/bad/$(notdir $(ECO3_TP_BAD_FILE)) | grep -c '^>')" -eq 1
	$(call eco3_testpoints,$(ECO4_TP_DIR)/bad,$(patsubst %/$(ECO3_TP_BAD_FILE),$(ECO4_TP_DIR)/bad/$(notdir $(ECO3_TP_BAD_FILE)),$(ECO4_RTL)),$(ECO4_TP_DIR)/bad/testpoints.log)
	@if grep -q '^BENCH PASS' $(ECO4_TP_DIR)/bad/testpoints.log; then \
	  echo "eco4-testpoints-bad: FAIL (the run passed with the control point fed ahead of the BIST mux)"; exit 1; \
	elif grep -q '^BENCH FAIL .*$(ECO3_TP_BAD_FAILURE) reads' $(ECO4_TP_DIR)/bad/testpoints.log; then \
	  grep -m1 '^BENCH FAIL .*$(ECO3_TP_BAD_FAILURE)' $(ECO4_TP_DIR)/bad/testpoints.log; \
	  echo "eco4-testpoints-bad: PASS (the run caught the swapped source)"; \
	else \
	  tail -5 $(ECO4_TP_DIR)/bad/testpoints.log; echo "eco4-testpoints-bad: FAIL (the run failed for another reason)"; exit 1; \
	fi

.PHONY: eco4-testpoints eco4-testpoints-bad

# THE NEW TEST ON RELEASE 1.4
# The bist test of release 1.5's bench on release 1.4's RTL, which clears the results at rst_n,
# must fail at the first read after rst_n.
ECO4_RESULTS_BAD = $(ECO4_DIR)/results_bad

eco4-results-bad: $(ECO3_DESIGN) $(ECO4_DESIGN)
	rm -rf $(ECO4_RESULTS_BAD)
	mkdir -p $(ECO4_RESULTS_BAD)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(ECO4_RESULTS_BAD)/obj -o bench $(ECO3_RTL) \
	  $(addprefix $(ECO4_SRC)/,$(BENCH_CELLS)) $(addprefix $(ECO4_SRC)/,$(BENCH_FILES)) \
	  > $(ECO4_RESULTS_BAD)/build.log 2>&1 \
	  || { tail -30 $(ECO4_RESULTS_BAD)/build.log; exit 1; }
	timeout 300 $(ECO4_RESULTS_BAD)/obj/bench +verilator+seed+1 +test=bist +period_ns=$(PERIOD_NS) \
	  < /dev/null > $(ECO4_RESULTS_BAD)/bist.log 2>&1; echo "exit $$?" >> $(ECO4_RESULTS_BAD)/bist.log
	@if grep -q '^BENCH PASS' $(ECO4_RESULTS_BAD)/bist.log; then \
	  echo "eco4-results-bad: FAIL (the bist test passed on release 1.4's RTL)"; exit 1; \
	elif grep -q '^BENCH FAIL bist .*BIST_STATUS 0* after rst_n, clean run, expected 0*1fffe' $(ECO4_RESULTS_BAD)/bist.log; then \
	  grep -m1 '^BENCH FAIL bist .*after rst_n' $(ECO4_RESULTS_BAD)/bist.log; \
	  echo "eco4-results-bad: PASS (the test caught the results cleared by rst_n)"; \
	else \
	  tail -5 $(ECO4_RESULTS_BAD)/bist.log; echo "eco4-results-bad: FAIL (the test failed for another reason)"; exit 1; \
	fi

.PHONY: eco4-results-bad
