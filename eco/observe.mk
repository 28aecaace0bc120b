# RELEASE 1.4 OBSERVATION POINTS
# The third patch goes on top of the release 1.3 RTL and bench, in a copy of its own, so
# that build/eco2 stays as release 1.3 was built.
ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES = $(ECO2_PATCHES) eco/observe.patch
ECO3_NEW_FILES = $(ECO2_NEW_FILES)
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(filter-out $(lastword $(RTL)),$(RTL)) $(ECO3_NEW_FILES) $(lastword $(RTL)))
ECO3_DESIGN = $(ECO3_DIR)/design.json

$(ECO3_DIR)/src.hash: FORCE
	$(call content_hash,$(ECO3_PATCHES) $(RTL) $(wildcard tb/*.sv tb/models/*.sv tb/cells/*.sv) design.json,)

$(ECO3_DESIGN): $(ECO3_DIR)/src.hash
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  src = sys.argv[1] + "/"; \
	  files = d["files"][:-1] + sys.argv[3].split() + d["files"][-1:]; \
	  d["files"] = [src + f for f in files]; \
	  d["bench"]["files"] = [src + f for f in d["bench"]["files"]]; \
	  d["model"] = src + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO3_SRC) $@ "$(ECO3_NEW_FILES)"

eco3-source: $(ECO3_DESIGN)

eco-source: eco3-source

# SYNTHESIS OF THE THIRD COPY
ECO3_NETLIST = $(ECO3_DIR)/synth/ragwort_dbp.v

eco3-synth: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO3_DIR)/synth RTL="$(ECO3_RTL)"

# NEW FLOPS KEPT
# The observation flops load nothing in the RTL, and synthesis must keep each of them. The
# check counts them in the register record and lists their netlist names. Its bad case
# drops one from a copy of the record.
ECO3_FLOPS = 100
ECO3_FLOP_PATTERN = ^u_[^\t]*/(snoop|compare|control)_observe(\[[0-9]+\])?\t
ECO3_REGISTERS ?= $(ECO3_DIR)/synth/reports/registers.tsv
ECO3_FLOP_LIST ?= $(ECO3_DIR)/observe_flops.txt
ECO3_FLOP_DROPPED = u_mbist/u_dat1/u_check/compare_observe[15]

eco3-flops:
	@test -f $(ECO3_REGISTERS) || { echo "eco3-flops: FAIL ($(ECO3_REGISTERS) is missing)"; exit 1; }
	@grep -P '$(ECO3_FLOP_PATTERN)' $(ECO3_REGISTERS) | awk -F '\t' '$$2 == "kept" { print $$3 }' | sort -V > $(ECO3_FLOP_LIST)
	@n=$$(grep -cP '$(ECO3_FLOP_PATTERN)' $(ECO3_REGISTERS) || true); kept=$$(wc -l < $(ECO3_FLOP_LIST)); \
	if [ "$$n" -eq $(ECO3_FLOPS) ] && [ "$$kept" -eq $(ECO3_FLOPS) ]; then \
	  echo "eco3-flops: PASS ($$kept of $(ECO3_FLOPS) observation flops kept, names in $(ECO3_FLOP_LIST))"; \
	else \
	  echo "eco3-flops: FAIL ($$n observation flops in the register record, $$kept kept, $(ECO3_FLOPS) expected)"; exit 1; \
	fi

eco3-flops-bad:
	@test -f $(ECO3_DIR)/synth/reports/registers.tsv || { echo "eco3-flops-bad: FAIL (no register record)"; exit 1; }
	@grep -vF '$(ECO3_FLOP_DROPPED)	' $(ECO3_DIR)/synth/reports/registers.tsv > $(ECO3_DIR)/registers_bad.tsv
	@if out=$$($(MAKE) --no-print-directory eco3-flops ECO3_REGISTERS=$(ECO3_DIR)/registers_bad.tsv \
	    ECO3_FLOP_LIST=$(ECO3_DIR)/observe_flops_bad.txt 2>&1); then \
	  echo "$$out"; echo "eco3-flops-bad: FAIL (a record without $(ECO3_FLOP_DROPPED) passed)"; exit 1; \
	elif echo "$$out" | grep -q '^eco3-flops: FAIL ($(shell echo $$(($(ECO3_FLOPS) - 1))) observation flops'; then \
	  echo "$$out" | grep '^eco3-flops: FAIL'; echo "eco3-flops-bad: PASS (the check caught the missing flop)"; \
	else \
	  echo "$$out" | tail -3; echo "eco3-flops-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

# TEST POINT RUN
# The testbench's testpoints run, built apart with TEST_POINT_DEPOSITS as in release 1.3,
# checks every observation flop against the parity of its sources in every clk cycle. Its
# bad case feeds the read-side control point of the table register files from the address
# ahead of the BIST mux, which differs only while BIST drives the macro.
ECO3_TP_DIR = $(ECO3_DIR)/testpoints
ECO3_BENCH_FILES = $(addprefix $(ECO3_SRC)/,$(BENCH_FILES))
ECO3_BENCH_CELLS = $(addprefix $(ECO3_SRC)/,$(BENCH_CELLS))
ECO3_TP_BAD_FILE = rtl/dbp_sram_128x64.sv
ECO3_TP_BAD_EDIT = s/\^{macro_rd_addr, macro_rd_en}/^{rd_addr, macro_rd_en}/
ECO3_TP_BAD_FAILURE = observation point u_sram_tbl[0-2]\.control_observe\[0\]

# $(call eco3_testpoints,folder,RTL files,log)
define eco3_testpoints
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -DTEST_POINT_DEPOSITS \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj -o bench $(2) $(ECO3_BENCH_CELLS) $(ECO3_BENCH_FILES) \
	  > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
	timeout 600 $(1)/obj/bench +verilator+seed+1 +test=testpoints +period_ns=$(PERIOD_NS) < /dev/null > $(3) 2>&1; \
	  echo "exit $$?" >> $(3)
endef

eco3-testpoints: $(ECO3_DESIGN)
	$(call eco3_testpoints,$(ECO3_TP_DIR),$(ECO3_RTL),$(ECO3_TP_DIR)/testpoints.log)
	@grep '^bypass \|^observation ' $(ECO3_TP_DIR)/testpoints.log || true
	@if [ "$$(grep -v '^- \|^exit ' $(ECO3_TP_DIR)/testpoints.log | tail -n 1)" = "BENCH PASS" ] \
	    && grep -qx 'exit 0' $(ECO3_TP_DIR)/testpoints.log && ! grep -q 'BENCH FAIL\|%Error' $(ECO3_TP_DIR)/testpoints.log \
	    && grep -q '^observation points: .* cycles, [0-9]* of them seen at 0 and 1$$' $(ECO3_TP_DIR)/testpoints.log; then \
	  echo "eco3-testpoints: PASS"; \
	else \
	  grep -m5 'BENCH FAIL\|%Error' $(ECO3_TP_DIR)/testpoints.log; tail -3 $(ECO3_TP_DIR)/testpoints.log; \
	  echo "eco3-testpoints: FAIL"; exit 1; \
	fi

eco3-testpoints-bad: $(ECO3_DESIGN)
	rm -rf $(ECO3_TP_DIR)/bad
	mkdir -p $(ECO3_TP_DIR)/bad
	sed '$(ECO3_TP_BAD_EDIT)' $(ECO3_SRC)/$(ECO3_TP_BAD_FILE) > $(ECO3_TP_DIR)/bad/$(notdir $(ECO3_TP_BAD_FILE))
	@test "$$(diff $(ECO3_SRC)/$(ECO3_TP_BAD_FILE) $(ECO3_TP_DIR)/bad/$(notdir $(ECO3_TP_BAD_FILE)) | grep -c '^>')" -eq 1
	$(call eco3_testpoints,$(ECO3_TP_DIR)/bad,$(patsubst %/$(ECO3_TP_BAD_FILE),$(ECO3_TP_DIR)/bad/$(notdir $(ECO3_TP_BAD_FILE)),$(ECO3_RTL)),$(ECO3_TP_DIR)/bad/testpoints.log)
	@if grep -q '^BENCH PASS' $(ECO3_TP_DIR)/bad/testpoints.log; then \
	  echo "eco3-testpoints-bad: FAIL (the run passed with the control point fed ahead of the BIST mux)"; exit 1; \
	elif grep -q '^BENCH FAIL .*$(ECO3_TP_BAD_FAILURE) reads' $(ECO3_TP_DIR)/bad/testpoints.log; then \
	  grep -m1 '^BENCH FAIL .*$(ECO3_TP_BAD_FAILURE)' $(ECO3_TP_DIR)/bad/testpoints.log; \
	  echo "eco3-testpoints-bad: PASS (the run caught the swapped source)"; \
	else \
	  tail -5 $(ECO3_TP_DIR)/bad/testpoints.log; echo "eco3-testpoints-bad: FAIL (the run failed for another reason)"; exit 1; \
	fi

.PHONY: eco3-source eco3-synth eco3-flops eco3-flops-bad eco3-testpoints eco3-testpoints-bad
include tools/observe.mk
