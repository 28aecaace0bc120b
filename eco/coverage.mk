# RELEASE 1.3 TEST POINTS
# The second patch adds the test points to the release 1.1 RTL and bench. It goes into a
# copy of its own, after eco/regions.patch, so the release 1.1 copy in build/eco stays as
# it is. The new unit is compiled before the top.
ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(ECO_PATCH) eco/coverage.patch
ECO2_NEW_FILES = rtl/dbp_test_points.sv
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(filter-out $(lastword $(RTL)),$(RTL)) $(ECO2_NEW_FILES) $(lastword $(RTL)))
ECO2_DESIGN = $(ECO2_DIR)/design.json

$(ECO2_DIR)/src.hash: FORCE
	$(call content_hash,$(ECO2_PATCHES) $(RTL) $(wildcard tb/*.sv tb/models/*.sv tb/cells/*.sv) design.json,)

$(ECO2_DESIGN): $(ECO2_DIR)/src.hash
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  src = sys.argv[1] + "/"; \
	  files = d["files"][:-1] + sys.argv[3].split() + d["files"][-1:]; \
	  d["files"] = [src + f for f in files]; \
	  d["bench"]["files"] = [src + f for f in d["bench"]["files"]]; \
	  d["model"] = src + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO2_SRC) $@ "$(ECO2_NEW_FILES)"

eco2-source: $(ECO2_DESIGN)

eco-source: eco2-source

# SYNTHESIS OF THE SECOND COPY
# The same synthesis as release 1.1, on the second copy's RTL
ECO2_NETLIST = $(ECO2_DIR)/synth/ragwort_dbp.v

eco2-synth: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_DIR)/synth RTL="$(ECO2_RTL)"

# Synthesis must keep every new flop: input_hold, the eight bypass flops and the 112
# observation flops, which load nothing in the RTL. The check counts them in the register
# record and lists their netlist names. Its bad case drops one observation flop from a copy.
ECO2_FLOPS = 121
ECO2_FLOP_PATTERN = ^u_test_points/(input_hold|bypass\[[0-7]\])\t|^u_sram_(tbl[0-2]|smp[01])/(g_observe\.)?observe\[[0-9]+\]\t
ECO2_REGISTERS ?= $(ECO2_DIR)/synth/reports/registers.tsv
ECO2_FLOP_LIST ?= $(ECO2_DIR)/test_point_flops.txt

eco2-flops:
	@test -f $(ECO2_REGISTERS) || { echo "eco2-flops: FAIL ($(ECO2_REGISTERS) is missing)"; exit 1; }
	@grep -P '$(ECO2_FLOP_PATTERN)' $(ECO2_REGISTERS) | awk -F '\t' '$$2 == "kept" { print $$3 }' | sort -V > $(ECO2_FLOP_LIST)
	@n=$$(grep -cP '$(ECO2_FLOP_PATTERN)' $(ECO2_REGISTERS) || true); kept=$$(wc -l < $(ECO2_FLOP_LIST)); \
	if [ "$$n" -eq $(ECO2_FLOPS) ] && [ "$$kept" -eq $(ECO2_FLOPS) ]; then \
	  echo "eco2-flops: PASS ($$kept of $(ECO2_FLOPS) new flops kept, names in $(ECO2_FLOP_LIST))"; \
	else \
	  echo "eco2-flops: FAIL ($$n new flops in the register record, $$kept kept, $(ECO2_FLOPS) expected)"; exit 1; \
	fi

eco2-flops-bad:
	@test -f $(ECO2_DIR)/synth/reports/registers.tsv || { echo "eco2-flops-bad: FAIL (no register record)"; exit 1; }
	@grep -v -P '^u_sram_smp1/g_observe\.observe\[31\]\t' $(ECO2_DIR)/synth/reports/registers.tsv > $(ECO2_DIR)/registers_bad.tsv
	@if out=$$($(MAKE) --no-print-directory eco2-flops ECO2_REGISTERS=$(ECO2_DIR)/registers_bad.tsv \
	    ECO2_FLOP_LIST=$(ECO2_DIR)/test_point_flops_bad.txt 2>&1); then \
	  echo "$$out"; echo "eco2-flops-bad: FAIL (a record without one observation flop passed)"; exit 1; \
	elif echo "$$out" | grep -q '^eco2-flops: FAIL (120 new flops'; then \
	  echo "$$out" | grep '^eco2-flops: FAIL'; echo "eco2-flops-bad: PASS (the check caught the missing flop)"; \
	else \
	  echo "$$out" | tail -3; echo "eco2-flops-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

# TEST POINT RUN
# The testbench's testpoints run deposits the test point flops through references into the
# design, which the runs of sign-off may not make, so it is built apart with
# TEST_POINT_DEPOSITS and run here. Its bad case swaps the bypass selects of the two
# sampler macros in a copy and must fail on the bypass check.
ECO2_TP_DIR = $(ECO2_DIR)/testpoints
ECO2_BENCH_FILES = $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))
ECO2_BENCH_CELLS = $(addprefix $(ECO2_SRC)/,$(BENCH_CELLS))

# $(call eco2_testpoints,folder,RTL files,log)
define eco2_testpoints
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -DTEST_POINT_DEPOSITS \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj -o bench $(2) $(ECO2_BENCH_CELLS) $(ECO2_BENCH_FILES) \
	  > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
	timeout 300 $(1)/obj/bench +verilator+seed+1 +test=testpoints +period_ns=$(PERIOD_NS) < /dev/null > $(3) 2>&1; \
	  echo "exit $$?" >> $(3)
endef

eco2-testpoints: $(ECO2_DESIGN)
	$(call eco2_testpoints,$(ECO2_TP_DIR),$(ECO2_RTL),$(ECO2_TP_DIR)/testpoints.log)
	@grep '^bypass \|^observation ' $(ECO2_TP_DIR)/testpoints.log
	@if [ "$$(grep -v '^- \|^exit ' $(ECO2_TP_DIR)/testpoints.log | tail -n 1)" = "BENCH PASS" ] \
	    && grep -qx 'exit 0' $(ECO2_TP_DIR)/testpoints.log && ! grep -q 'BENCH FAIL\|%Error' $(ECO2_TP_DIR)/testpoints.log; then \
	  echo "eco2-testpoints: PASS"; \
	else \
	  grep -m5 'BENCH FAIL\|%Error' $(ECO2_TP_DIR)/testpoints.log; tail -3 $(ECO2_TP_DIR)/testpoints.log; \
	  echo "eco2-testpoints: FAIL"; exit 1; \
	fi

eco2-testpoints-bad: $(ECO2_DESIGN)
	rm -rf $(ECO2_TP_DIR)/bad
	mkdir -p $(ECO2_TP_DIR)/bad
	sed 's/(bypass_sel\[3\])/(bypass_sel[9])/; s/(bypass_sel\[4\])/(bypass_sel[3])/; s/(bypass_sel\[9\])/(bypass_sel[4])/' \
	  $(ECO2_SRC)/rtl/ragwort_dbp.sv > $(ECO2_TP_DIR)/bad/ragwort_dbp.sv
	@test "$$(diff $(ECO2_SRC)/rtl/ragwort_dbp.sv $(ECO2_TP_DIR)/bad/ragwort_dbp.sv | grep -c '^>')" -eq 2
	$(call eco2_testpoints,$(ECO2_TP_DIR)/bad,$(filter-out %/ragwort_dbp.sv,$(ECO2_RTL)) $(ECO2_TP_DIR)/bad/ragwort_dbp.sv,$(ECO2_TP_DIR)/bad/testpoints.log)
	@if grep -q '^BENCH PASS' $(ECO2_TP_DIR)/bad/testpoints.log; then \
	  echo "eco2-testpoints-bad: FAIL (the run passed with the sampler selects swapped)"; exit 1; \
	elif grep -q '^BENCH FAIL .*smp[01] \(not \)\?bypassed' $(ECO2_TP_DIR)/bad/testpoints.log; then \
	  grep -m1 '^BENCH FAIL .*smp[01]' $(ECO2_TP_DIR)/bad/testpoints.log; \
	  echo "eco2-testpoints-bad: PASS (the run caught the swapped selects)"; \
	else \
	  tail -5 $(ECO2_TP_DIR)/bad/testpoints.log; echo "eco2-testpoints-bad: FAIL (the run failed for another reason)"; exit 1; \
	fi

.PHONY: eco2-source eco2-synth eco2-flops eco2-flops-bad eco2-testpoints eco2-testpoints-bad
include tools/test_points.mk
