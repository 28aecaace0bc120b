# RELEASE 1.5 METAL CHANGE
# One stage on the routed release 1.4 database. The spare cells take the BIST results' hold
# through rst_n, by metal and vias alone, and the stage runs again when its scripts, the
# patched netlist or the release 1.4 layout change.
ECO4_LAYOUT = $(ECO4_DIR)/layout
ECO4_CONFIG = signoff/ragwort_dbp_eco4.toml
ECO4_BIST_CONFIG = signoff/ragwort_dbp_eco4_bist.toml
ECO4_CAPTURE_CONFIG = signoff/ragwort_dbp_eco4_capture.toml
ECO4_SCRIPTS = flow/eco_metal.tcl flow/eco_metal.py flow/eco_netlist.py checks/liberty.py checks/scenes.py

$(ECO4_LAYOUT)/stamps/eco_metal.hash: eco4-synth FORCE
	$(call content_hash,$(ECO4_SCRIPTS) $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(ECO4_NETLIST) $(ECO3_LAYOUT)/stamps/eco_last.hash,$(LAYOUT_THREADS))

$(ECO4_LAYOUT)/final.odb: $(ECO4_LAYOUT)/stamps/eco_metal.hash $(ECO3_LAYOUT)/final.odb
	@rm -rf $(ECO4_LAYOUT)/work $(ECO4_LAYOUT)/final.gds $(ECO4_LAYOUT)/reports/final.rpt $(ECO4_DIR)/views $(ECO4_DIR)/checks
	@mkdir -p $(ECO4_LAYOUT)/work $(ECO4_LAYOUT)/logs $(ECO4_LAYOUT)/reports
	@echo "layout: eco_metal"
	@python3 flow/eco_metal.py --netlist $(ECO3_LAYOUT)/final.v --spares $(ECO3_LAYOUT)/reports/spare_cells.tsv \
	  --def $(ECO3_LAYOUT)/final.def --edits $(ECO4_LAYOUT)/reports/metal_edits.tsv \
	  --spares-left $(ECO4_LAYOUT)/reports/spare_cells.tsv > $(ECO4_LAYOUT)/reports/metal_plan.tsv \
	  2> $(ECO4_LAYOUT)/logs/metal_plan.log || { cat $(ECO4_LAYOUT)/reports/metal_plan.tsv; tail -n 5 $(ECO4_LAYOUT)/logs/metal_plan.log; exit 1; }
	@tail -n 1 $(ECO4_LAYOUT)/reports/metal_plan.tsv
	@cp $(ECO3_LAYOUT)/reports/scan_chains.tsv $(ECO4_LAYOUT)/reports/scan_chains.tsv
	@LAYOUT_DIR=$(ECO4_LAYOUT) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) \
	  ECO_START=$(ECO3_LAYOUT)/final.odb ECO_EDITS=$(ECO4_LAYOUT)/reports/metal_edits.tsv \
	  $(LAYOUT_RUN) flow/eco_metal.tcl > $(ECO4_LAYOUT)/logs/eco_metal.log 2>&1 \
	  || { tail -n 30 $(ECO4_LAYOUT)/logs/eco_metal.log; exit 1; }
	@grep '^eco' $(ECO4_LAYOUT)/logs/eco_metal.log

$(ECO4_LAYOUT)/final.def $(ECO4_LAYOUT)/final.spef $(ECO4_LAYOUT)/final.v $(ECO4_LAYOUT)/reports/spare_cells.tsv \
  $(ECO4_LAYOUT)/reports/eco_cells.txt $(ECO4_LAYOUT)/reports/scan_chains.tsv: $(ECO4_LAYOUT)/final.odb ;

$(ECO4_LAYOUT)/final.gds: $(ECO4_LAYOUT)/final.odb $(ECO4_LAYOUT)/final.def
	@echo "layout: eco4 gds"
	@$(LAYOUT_STREAM_TECH) --template $(LAYOUT_KLAYOUT_TECH) --output $(ECO4_LAYOUT)/klayout.lyt \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO4_LAYOUT) > $(ECO4_LAYOUT)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' $(LAYOUT_STREAM) -rd design_name=ragwort_dbp -rd in_def=$(ECO4_LAYOUT)/final.def \
	  -rd in_files="$(LAYOUT_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO4_LAYOUT)/klayout.lyt \
	  -rd layer_map="" -r $(LAYOUT_STREAM_SCRIPT) >> $(ECO4_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO4_LAYOUT)/logs/gds.log; exit 1; }

$(ECO4_LAYOUT)/reports/final.rpt: flow/report.tcl $(LAYOUT_COMMON) $(ECO4_LAYOUT)/final.odb
	@echo "layout: eco4 report"
	@LAYOUT_DIR=$(ECO4_LAYOUT) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) REPORT_STAGE=final \
	  $(LAYOUT_RUN) flow/report.tcl > $(ECO4_LAYOUT)/logs/report_final.log 2>&1 \
	  || { tail -n 30 $(ECO4_LAYOUT)/logs/report_final.log; exit 1; }

$(ECO4_LAYOUT)/final.png: flow/image.tcl $(ECO4_LAYOUT)/final.def
	@IMAGE_DEF=$(ECO4_LAYOUT)/final.def IMAGE_FILE=$@ $(LAYOUT_VIEW) flow/image.tcl > $(ECO4_LAYOUT)/logs/image_final.log 2>&1 \
	  || { tail -n 30 $(ECO4_LAYOUT)/logs/image_final.log; exit 1; }

eco4-layout: $(ECO4_LAYOUT)/final.gds $(ECO4_LAYOUT)/reports/final.rpt

eco4-image: $(ECO4_LAYOUT)/final.png

.PHONY: eco4-layout eco4-image

# VIEWS AND CHECKS
# The main flow's rules, pointed at this ECO's folders. The scan check exempts the spares left.
ECO4_MAKE = $(MAKE) --no-print-directory VIEW_LAYOUT_DIR=$(ECO4_LAYOUT) VIEW_DIR=$(ECO4_DIR)/views \
  CHECKS_LAYOUT_DIR=$(ECO4_LAYOUT) CHECKS_DIR=$(ECO4_DIR)/checks CHECKS_RTL="$(ECO4_RTL)" \
  XPROP_NETLISTS="$(ECO4_NETLIST) $(ECO4_LAYOUT)/final.v" SCAN_SPARES=$(ECO4_LAYOUT)/reports/spare_cells.tsv

eco4-checks: eco4-layout
	$(ECO4_MAKE) checks

# The hand-off views of release 1.5 carry the chain order file, the production patterns in
# STIL and the list of the spare cells left.
eco4-views: eco4-layout
	$(ECO4_MAKE) views
	cp $(ECO4_LAYOUT)/reports/spare_cells.tsv $(ECO4_DIR)/views/ragwort_dbp.spare_cells.tsv
	$(MAKE) --no-print-directory atpg-stil
	cp $(ATPG_STIL) $(ECO4_DIR)/views/

.PHONY: eco4-checks eco4-views

# PRODUCTION PATTERNS
# From release 1.5 on, from this layout's views and the spare cells left, with release 1.4's
# settings
ATPG_DIR ?= $(ECO4_DIR)/atpg
ATPG_NETLIST ?= $(ECO4_DIR)/views/ragwort_dbp.v
ATPG_CHAINS ?= $(ECO4_DIR)/views/ragwort_dbp.scan_chains.tsv
ATPG_SPARES ?= $(ECO4_DIR)/views/ragwort_dbp.spare_cells.tsv
CAPTURE_IR_CONFIG ?= $(ECO4_CAPTURE_CONFIG)
CAPTURE_IR_DESIGN ?= $(ECO4_DESIGN)
POWER_DESIGN ?= $(ECO4_DESIGN)

include tools/results.mk

# METAL PLAN BAD CASE
# The plan's own check evaluates every flop of a group from the nets on the spares' pins. A
# plan whose reset branch for u_mbist.u_tbl0 takes the stop level must fail it.
eco4-metal-plan-bad: $(ECO3_LAYOUT)/final.odb
	@mkdir -p $(ECO4_DIR)/metal_bad
	@if python3 flow/eco_metal.py --swap-reset tbl0 --netlist $(ECO3_LAYOUT)/final.v \
	    --spares $(ECO3_LAYOUT)/reports/spare_cells.tsv --def $(ECO3_LAYOUT)/final.def \
	    --edits $(ECO4_DIR)/metal_bad/edits.tsv --spares-left $(ECO4_DIR)/metal_bad/spares.tsv \
	    > $(ECO4_DIR)/metal_bad/plan.tsv 2> $(ECO4_DIR)/metal_bad/plan.log; then \
	  echo "eco4-metal-plan-bad: FAIL (a plan with the wrong reset level passed)"; exit 1; \
	elif grep -q '^eco metal: .*u_mbist\.u_tbl0\..* is not mended by the edit' $(ECO4_DIR)/metal_bad/plan.log; then \
	  grep -o '^eco metal: [^(]*' $(ECO4_DIR)/metal_bad/plan.log; echo "eco4-metal-plan-bad: PASS (the check caught the wrong level)"; \
	else \
	  tail -3 $(ECO4_DIR)/metal_bad/plan.log; echo "eco4-metal-plan-bad: FAIL (the plan failed for another reason)"; exit 1; \
	fi

.PHONY: eco4-metal-plan-bad

# PATHS BEFORE AND AFTER
# The path table of release 1.4 on its layout and on this one, one corner a session: setup at
# SS and hold at FF, with release 1.3's input registers, which neither change.
ECO4_PATHS = $(ECO4_DIR)/paths

eco4-paths: eco4-layout
	@mkdir -p $(ECO4_PATHS)
	@for release in 1.4 1.5; do \
	  dir=$$( [ $$release = 1.4 ] && echo $(ECO3_LAYOUT) || echo $(ECO4_LAYOUT) ); \
	  for corner in slow fast; do \
	    LAYOUT_DIR=$$dir PATHS_CORNER=$$corner PATHS_INPUT_REGISTERS=$(ECO2_LAYOUT)/reports/input_registers.txt \
	      PATHS_OUT=$(ECO4_PATHS)/$$release.$$corner.tsv THREADS=$(LAYOUT_THREADS) \
	      $(LAYOUT_RUN) flow/eco_paths.tcl > $(ECO4_PATHS)/$$release.$$corner.log 2>&1 \
	      || { tail -n 20 $(ECO4_PATHS)/$$release.$$corner.log; exit 1; }; \
	  done; \
	done
	@for file in 1.4.slow 1.5.slow 1.4.fast 1.5.fast; do \
	  test "$$(head -n 1 $(ECO4_PATHS)/$$file.tsv | cut -f 1)" = path || { echo "eco4-paths: $$file.tsv has no header"; exit 1; }; \
	done
	@awk -F '\t' 'FNR == 1 { file++; next } \
	  { key = $$1 "\t" $$2; if (!(key in seen)) { seen[key] = 1; order[++rows] = key } slack[key, file] = $$5; \
	    if (file == 2) worst[key] = $$6 } \
	  END { printf "%-28s %-8s %12s %12s %12s %12s  %s\n", "path", "mode", "setup SS 1.4", "setup SS 1.5", \
	      "hold FF 1.4", "hold FF 1.5", "worst setup path of 1.5"; \
	    for (i = 1; i <= rows; i++) { split(order[i], part, "\t"); \
	      printf "%-28s %-8s %12s %12s %12s %12s  %s\n", part[1], part[2], slack[order[i], 1], slack[order[i], 2], \
	        slack[order[i], 3], slack[order[i], 4], worst[order[i]] } }' \
	  $(ECO4_PATHS)/1.4.slow.tsv $(ECO4_PATHS)/1.5.slow.tsv $(ECO4_PATHS)/1.4.fast.tsv $(ECO4_PATHS)/1.5.fast.tsv \
	  | tee $(ECO4_PATHS)/table.txt

.PHONY: eco4-paths
