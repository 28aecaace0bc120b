# RELEASE 1.3 LAYOUT ECO
# One stage on the routed release 1.1 database, which adds the coverage test points of the
# patched netlist in eco2-synth's folder. It runs again when its scripts, the patched netlist
# or the release 1.1 layout change, and takes the views and checks of an earlier run with it.
ECO2_LAYOUT = $(ECO2_DIR)/layout
ECO2_CONFIG = signoff/ragwort_dbp_eco2.toml
ECO2_BIST_CONFIG = signoff/ragwort_dbp_eco2_bist.toml
ECO2_CAPTURE_CONFIG = signoff/ragwort_dbp_eco2_capture.toml
ECO2_SCRIPTS = flow/eco_coverage.tcl flow/eco_coverage_scan.tcl flow/eco_test_points.py flow/eco_edit.py flow/eco_netlist.py

$(ECO2_LAYOUT)/stamps/eco_coverage.hash: eco2-synth FORCE
	$(call content_hash,$(ECO2_SCRIPTS) $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(ECO2_NETLIST) $(ECO_LAYOUT)/stamps/eco_regions.hash,$(LAYOUT_THREADS))

$(ECO2_LAYOUT)/final.odb: $(ECO2_LAYOUT)/stamps/eco_coverage.hash $(ECO_LAYOUT)/final.odb
	@rm -rf $(ECO2_LAYOUT)/work $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/reports/final.rpt $(ECO2_DIR)/views $(ECO2_DIR)/checks
	@mkdir -p $(ECO2_LAYOUT)/work $(ECO2_LAYOUT)/logs $(ECO2_LAYOUT)/reports
	@echo "layout: eco_coverage"
	@LAYOUT_DIR=$(ECO2_LAYOUT) NETLIST=$(ECO2_NETLIST) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) \
	  ECO_START=$(ECO_LAYOUT)/final.odb ECO_WORK=$(ECO2_LAYOUT)/work ECO_NETLIST=$(ECO2_NETLIST) \
	  $(LAYOUT_RUN) flow/eco_coverage.tcl > $(ECO2_LAYOUT)/logs/eco_coverage.log 2>&1 \
	  || { tail -n 30 $(ECO2_LAYOUT)/logs/eco_coverage.log; exit 1; }
	@grep '^eco' $(ECO2_LAYOUT)/logs/eco_coverage.log

$(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.spef $(ECO2_LAYOUT)/final.v: $(ECO2_LAYOUT)/final.odb ;

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def
	@echo "layout: eco2 gds"
	@$(LAYOUT_STREAM_TECH) --template $(LAYOUT_KLAYOUT_TECH) --output $(ECO2_LAYOUT)/klayout.lyt \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO2_LAYOUT) > $(ECO2_LAYOUT)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' $(LAYOUT_STREAM) -rd design_name=ragwort_dbp -rd in_def=$(ECO2_LAYOUT)/final.def \
	  -rd in_files="$(LAYOUT_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO2_LAYOUT)/klayout.lyt \
	  -rd layer_map="" -r $(LAYOUT_STREAM_SCRIPT) >> $(ECO2_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO2_LAYOUT)/logs/gds.log; exit 1; }

$(ECO2_LAYOUT)/reports/final.rpt: flow/report.tcl $(LAYOUT_COMMON) $(ECO2_LAYOUT)/final.odb
	@echo "layout: eco2 report"
	@LAYOUT_DIR=$(ECO2_LAYOUT) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) REPORT_STAGE=final \
	  $(LAYOUT_RUN) flow/report.tcl > $(ECO2_LAYOUT)/logs/report_final.log 2>&1 \
	  || { tail -n 30 $(ECO2_LAYOUT)/logs/report_final.log; exit 1; }

$(ECO2_LAYOUT)/final.png: flow/image.tcl $(ECO2_LAYOUT)/final.def
	@IMAGE_DEF=$(ECO2_LAYOUT)/final.def IMAGE_FILE=$@ $(LAYOUT_VIEW) flow/image.tcl > $(ECO2_LAYOUT)/logs/image_final.log 2>&1 \
	  || { tail -n 30 $(ECO2_LAYOUT)/logs/image_final.log; exit 1; }

eco2-layout: $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/reports/final.rpt

eco2-image: $(ECO2_LAYOUT)/final.png

.PHONY: eco2-layout eco2-image

# PRODUCTION PATTERNS
# Release 1.3's patterns come from this ECO's views, with the generator's settings of that
# release: crossing endpoints masked, no driven input, no spare list, no abort pass and four
# threads. Release 1.2's come from release 1.1's views with release 1.2's settings: no
# compaction, and the solver limits of that release. Its two coverage misses are recorded with
# it, and the pending list holds a later release's, so its report does not judge the targets.
# The defaults of the current release are set in observe_layout.mk.
RELEASE13_ATPG = ATPG_DIR=$(ECO2_DIR)/atpg ATPG_NETLIST=$(ECO2_DIR)/views/ragwort_dbp.v \
  ATPG_CHAINS=$(ECO2_DIR)/views/ragwort_dbp.scan_chains.tsv ATPG_SPARES= ATPG_MASKS_CROSSING=masked \
  ATPG_DRIVEN= ATPG_ABORT_PASS= ATPG_THREADS=4 ATPG_ARGS= ATPG_REPORT_ARGS= \
  CAPTURE_IR_CONFIG=$(ECO2_CAPTURE_CONFIG) CAPTURE_IR_DESIGN=$(ECO2_DESIGN) POWER_DESIGN=$(ECO2_DESIGN)
RELEASE12_ATPG = ATPG_DIR=$(ECO_DIR)/atpg ATPG_NETLIST=$(ECO_DIR)/views/ragwort_dbp.v \
  ATPG_CHAINS=$(ECO_DIR)/views/ragwort_dbp.scan_chains.tsv ATPG_SPARES= ATPG_MASKS_CROSSING=masked \
  ATPG_DRIVEN= ATPG_ABORT_PASS= \
  ATPG_ARGS="--no-compaction --macro-conflicts 300 --transition-attempts 60000" \
  ATPG_REPORT_ARGS=--no-targets CAPTURE_IR_CONFIG=signoff/ragwort_dbp_eco_capture.toml \
  CAPTURE_IR_DESIGN=$(ECO_DESIGN) POWER_DESIGN=$(ECO_DESIGN)

# VIEWS AND CHECKS
# The main flow's rules, pointed at this ECO's folders
ECO2_MAKE = $(MAKE) --no-print-directory VIEW_LAYOUT_DIR=$(ECO2_LAYOUT) VIEW_DIR=$(ECO2_DIR)/views \
  CHECKS_LAYOUT_DIR=$(ECO2_LAYOUT) CHECKS_DIR=$(ECO2_DIR)/checks CHECKS_RTL="$(ECO2_RTL)" \
  XPROP_NETLISTS="$(ECO2_NETLIST) $(ECO2_LAYOUT)/final.v"

eco2-checks: eco2-layout
	$(ECO2_MAKE) checks

# The hand-off views of release 1.3, with the chain order file of its stitch and the
# production patterns in STIL
eco2-views: eco2-layout
	$(ECO2_MAKE) views
	$(MAKE) --no-print-directory atpg-stil
	cp $(ATPG_STIL) $(ECO2_DIR)/views/

# The exceptions of the sign-off's [frozen] table, from the ECO stage's report. The check
# fails when the committed list is not the one that the layout gives, and its bad case
# drops one name from a copy.
ECO2_FROZEN = signoff/ragwort_dbp_eco2.frozen.toml
ECO2_FROZEN_COMMITTED ?= $(ECO2_FROZEN)

eco2-frozen: eco2-layout
	python3 flow/eco_coverage_frozen.py $(ECO2_LAYOUT)/reports/eco_cells.txt $(ECO2_FROZEN)

eco2-frozen-check: eco2-layout
	@python3 flow/eco_coverage_frozen.py $(ECO2_LAYOUT)/reports/eco_cells.txt $(ECO2_DIR)/frozen.toml > /dev/null
	@if cmp -s $(ECO2_DIR)/frozen.toml $(ECO2_FROZEN_COMMITTED); then \
	  echo "eco2-frozen-check: PASS ($$(grep -c "^  '" $(ECO2_FROZEN_COMMITTED)) cells listed, as the ECO layout gives)"; \
	else \
	  diff $(ECO2_DIR)/frozen.toml $(ECO2_FROZEN_COMMITTED) | head -5; \
	  echo "eco2-frozen-check: FAIL ($(ECO2_FROZEN_COMMITTED) differs from the ECO layout's cell report)"; exit 1; \
	fi

eco2-frozen-check-bad: eco2-layout
	@sed '0,/^  '"'"'/{/^  '"'"'/d}' $(ECO2_FROZEN) > $(ECO2_DIR)/frozen_bad.toml
	@if $(MAKE) --no-print-directory eco2-frozen-check ECO2_FROZEN_COMMITTED=$(ECO2_DIR)/frozen_bad.toml > $(ECO2_DIR)/frozen_bad.log 2>&1; then \
	  echo "eco2-frozen-check-bad: FAIL (a list without one cell passed)"; exit 1; \
	elif grep -q '^eco2-frozen-check: FAIL' $(ECO2_DIR)/frozen_bad.log; then \
	  grep '^eco2-frozen-check: FAIL' $(ECO2_DIR)/frozen_bad.log; echo "eco2-frozen-check-bad: PASS (the check caught the missing name)"; \
	else \
	  tail -5 $(ECO2_DIR)/frozen_bad.log; echo "eco2-frozen-check-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

# PATHS BEFORE AND AFTER
# The paths that the test points touch, on the release 1.1 layout and on this one, one corner
# a session, setup at SS and hold at FF
ECO2_PATHS = $(ECO2_DIR)/paths

eco2-paths: eco2-layout
	@mkdir -p $(ECO2_PATHS)
	@for release in 1.1 1.3; do \
	  dir=$$( [ $$release = 1.1 ] && echo $(ECO_LAYOUT) || echo $(ECO2_LAYOUT) ); \
	  for corner in slow fast; do \
	    LAYOUT_DIR=$$dir PATHS_CORNER=$$corner PATHS_INPUT_REGISTERS=$(ECO2_LAYOUT)/reports/input_registers.txt \
	      PATHS_OUT=$(ECO2_PATHS)/$$release.$$corner.tsv THREADS=$(LAYOUT_THREADS) \
	      $(LAYOUT_RUN) flow/eco_paths.tcl > $(ECO2_PATHS)/$$release.$$corner.log 2>&1 \
	      || { tail -n 20 $(ECO2_PATHS)/$$release.$$corner.log; exit 1; }; \
	  done; \
	done
	@python3 flow/eco_paths_table.py $(ECO2_PATHS) | tee $(ECO2_PATHS)/table.txt

.PHONY: eco2-checks eco2-views eco2-frozen eco2-frozen-check eco2-frozen-check-bad eco2-paths
