# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ragwort_dbp.v
SYNTH_THREADS ?= 8
SYNTH_INPUTS = $(RTL) constraints/ragwort_dbp.sdc tools/synth.tcl

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call content_hash,$(SYNTH_INPUTS),$(shell gatesyn --version) threads $(SYNTH_THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/reports/units.txt

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. A netlist with scan cells is compared with scan_en
# low, and without the scan outputs.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 2
EQUIV_WALL_S ?= 1800
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
comma = ,

$(EQUIV_DIR)/inputs.hash: FORCE $(SYNTH_NETLIST)
	$(call content_hash,$(RTL) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages/ladder.txt,$(shell eqcheck --version) $(EQUIV_LIBS))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.hash $(SYNTH_NETLIST)
	rm -f $@
	@echo "eqcheck: $(EQUIV_NETLIST) against the RTL in $(EQUIV_DIR)"
	@set -e; work=$$(readlink -f $(EQUIV_DIR)); rm -rf $$work/in; mkdir -p $$work/in; \
	if grep -q 'SDF[HL]x' $(EQUIV_NETLIST); then scan=1; else scan=0; fi; \
	gatesyn ref --top ragwort_dbp $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $$( [ $$scan = 1 ] && echo --remove-port scan_out ) \
	  -o $$work/in/ref.v --findings $$work/in/ref.found $(RTL) > $$work/ref.log 2>&1 \
	  || { cat $$work/ref.log; exit 1; }; \
	if [ $$scan = 1 ]; then \
	  perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*,/,/; s/\boutput\s+(\[15:0\]\s*)scan_out\s*;/wire $$1scan_out;/' \
	    $(EQUIV_NETLIST) > $$work/in/net.v; \
	else \
	  cp $(EQUIV_NETLIST) $$work/in/net.v; \
	fi; \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ragwort_dbp'"; \
	  echo "verilog_design2_top: 'ragwort_dbp'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  [ $$scan = 1 ] && echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	cd $$work && eqcheck --config job.yaml > verdict.txt 2>&1 || { tail -20 verdict.txt; exit 1; }
	grep Verdict $(EQUIV_DIR)/verdict.txt
	touch $@

# FOUR-STATE SIMULATION
FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE_RUNS ?= +test=resets

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	@set -e; for run in $(FOURSTATE_RUNS); do \
	  log=$(FOURSTATE_DIR)/$${run#+}.log; \
	  poppy sim $(RTL) $(BENCH_CELLS) $(BENCH_FILES) --top $(BENCH_TOP) $$run +period_ns=$(PERIOD_NS) \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  last=$$(tail -n 1 $$log); echo "poppy $$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; \
	done

.PHONY: fourstate
