# RELEASE 1.4 LAYOUT ECO
# The last base-layer ECO, one stage on the routed release 1.3 database. It adds the spare
# cells and the observation points of the patched netlist in eco3-synth's folder, and runs
# again when its scripts, the patched netlist or the release 1.3 layout change.
ECO3_LAYOUT = $(ECO3_DIR)/layout
ECO3_CONFIG = signoff/ragwort_dbp_eco3.toml
ECO3_BIST_CONFIG = signoff/ragwort_dbp_eco3_bist.toml
ECO3_CAPTURE_CONFIG = signoff/ragwort_dbp_eco3_capture.toml
ECO3_SCRIPTS = flow/eco_last.tcl flow/eco_observe.py flow/eco_spares.tcl flow/eco_test_points.py flow/eco_edit.py \
  flow/eco_netlist.py atpg/model.py checks/liberty.py checks/scenes.py
ECO3_START_CHAINS = $(ECO2_LAYOUT)/reports/scan_chains.tsv

$(ECO3_LAYOUT)/stamps/eco_last.hash: eco3-synth FORCE
	$(call content_hash,$(ECO3_SCRIPTS) $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(ECO3_NETLIST) $(ECO2_LAYOUT)/stamps/eco_coverage.hash,$(LAYOUT_THREADS))

$(ECO3_LAYOUT)/final.odb: $(ECO3_LAYOUT)/stamps/eco_last.hash $(ECO2_LAYOUT)/final.odb
	@rm -rf $(ECO3_LAYOUT)/work $(ECO3_LAYOUT)/final.gds $(ECO3_LAYOUT)/reports/final.rpt $(ECO3_DIR)/views $(ECO3_DIR)/checks
	@mkdir -p $(ECO3_LAYOUT)/work $(ECO3_LAYOUT)/logs $(ECO3_LAYOUT)/reports
	@echo "layout: eco_last"
	@LAYOUT_DIR=$(ECO3_LAYOUT) NETLIST=$(ECO3_NETLIST) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) \
	  ECO_START=$(ECO2_LAYOUT)/final.odb ECO_START_SPEF=$(ECO2_LAYOUT)/final.spef ECO_WORK=$(ECO3_LAYOUT)/work \
	  ECO_SYNTHESIS=$(ECO3_NETLIST) ECO_CHAINS=$(ECO3_START_CHAINS) ECO_RESUME= \
	  $(LAYOUT_RUN) flow/eco_last.tcl > $(ECO3_LAYOUT)/logs/eco_last.log 2>&1 \
	  || { tail -n 30 $(ECO3_LAYOUT)/logs/eco_last.log; exit 1; }
	@grep '^eco\|^spares: [0-9]' $(ECO3_LAYOUT)/logs/eco_last.log

$(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final.spef $(ECO3_LAYOUT)/final.v $(ECO3_LAYOUT)/reports/spare_cells.tsv \
  $(ECO3_LAYOUT)/reports/eco_cells.txt: $(ECO3_LAYOUT)/final.odb ;

$(ECO3_LAYOUT)/final.gds: $(ECO3_LAYOUT)/final.odb $(ECO3_LAYOUT)/final.def
	@echo "layout: eco3 gds"
	@$(LAYOUT_STREAM_TECH) --template $(LAYOUT_KLAYOUT_TECH) --output $(ECO3_LAYOUT)/klayout.lyt \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO3_LAYOUT) > $(ECO3_LAYOUT)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' $(LAYOUT_STREAM) -rd design_name=ragwort_dbp -rd in_def=$(ECO3_LAYOUT)/final.def \
	  -rd in_files="$(LAYOUT_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO3_LAYOUT)/klayout.lyt \
	  -rd layer_map="" -r $(LAYOUT_STREAM_SCRIPT) >> $(ECO3_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO3_LAYOUT)/logs/gds.log; exit 1; }

$(ECO3_LAYOUT)/reports/final.rpt: flow/report.tcl $(LAYOUT_COMMON) $(ECO3_LAYOUT)/final.odb
	@echo "layout: eco3 report"
	@LAYOUT_DIR=$(ECO3_LAYOUT) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) REPORT_STAGE=final \
	  $(LAYOUT_RUN) flow/report.tcl > $(ECO3_LAYOUT)/logs/report_final.log 2>&1 \
	  || { tail -n 30 $(ECO3_LAYOUT)/logs/report_final.log; exit 1; }

$(ECO3_LAYOUT)/final.png: flow/image.tcl $(ECO3_LAYOUT)/final.def
	@IMAGE_DEF=$(ECO3_LAYOUT)/final.def IMAGE_FILE=$@ $(LAYOUT_VIEW) flow/image.tcl > $(ECO3_LAYOUT)/logs/image_final.log 2>&1 \
	  || { tail -n 30 $(ECO3_LAYOUT)/logs/image_final.log; exit 1; }

eco3-layout: $(ECO3_LAYOUT)/final.gds $(ECO3_LAYOUT)/reports/final.rpt

eco3-image: $(ECO3_LAYOUT)/final.png

.PHONY: eco3-layout eco3-image

# VIEWS AND CHECKS
# The main flow's rules, pointed at this ECO's folders. The scan check exempts the listed spares.
ECO3_MAKE = $(MAKE) --no-print-directory VIEW_LAYOUT_DIR=$(ECO3_LAYOUT) VIEW_DIR=$(ECO3_DIR)/views \
  CHECKS_LAYOUT_DIR=$(ECO3_LAYOUT) CHECKS_DIR=$(ECO3_DIR)/checks CHECKS_RTL="$(ECO3_RTL)" \
  XPROP_NETLISTS="$(ECO3_NETLIST) $(ECO3_LAYOUT)/final.v" SCAN_SPARES=$(ECO3_LAYOUT)/reports/spare_cells.tsv

eco3-checks: eco3-layout
	$(ECO3_MAKE) checks

# The hand-off views of release 1.4 carry the chain order file of its stitch, the production
# patterns in STIL and the list of spare cells, which a metal fix starts from.
eco3-views: eco3-layout
	$(ECO3_MAKE) views
	cp $(ECO3_LAYOUT)/reports/spare_cells.tsv $(ECO3_DIR)/views/ragwort_dbp.spare_cells.tsv
	$(MAKE) --no-print-directory $(RELEASE14_ATPG) atpg-stil
	cp $(ECO3_DIR)/atpg/ragwort_dbp.stil $(ECO3_DIR)/views/

.PHONY: eco3-checks eco3-views

# PRODUCTION PATTERNS
# Release 1.4's patterns come from this ECO's views and its spare list, with the crossing
# endpoints that are timed at their own clock's period unmasked, tms held by the tester through
# each capture and a second pass at 2,000 conflicts on the aborted targets. Release 1.5 keeps
# these settings on its own views. Release 1.3's settings are in RELEASE13_ATPG.
RELEASE14_ATPG = ATPG_DIR=$(ECO3_DIR)/atpg ATPG_NETLIST=$(ECO3_DIR)/views/ragwort_dbp.v \
  ATPG_CHAINS=$(ECO3_DIR)/views/ragwort_dbp.scan_chains.tsv ATPG_SPARES=$(ECO3_DIR)/views/ragwort_dbp.spare_cells.tsv \
  CAPTURE_IR_CONFIG=$(ECO3_CAPTURE_CONFIG) CAPTURE_IR_DESIGN=$(ECO3_DESIGN) POWER_DESIGN=$(ECO3_DESIGN)
ATPG_MASKS_CROSSING ?= held
ATPG_DRIVEN ?= tms
ATPG_ABORT_PASS ?= 2000
ATPG_THREADS ?= 8

# FROZEN EXCEPTIONS
# The exceptions of the sign-off's [frozen] table, from the ECO stage's cell report. The check
# fails when the committed list is not the one that the layout gives, and its bad case drops
# one name from a copy.
ECO3_FROZEN = signoff/ragwort_dbp_eco3.frozen.toml
ECO3_FROZEN_COMMITTED ?= $(ECO3_FROZEN)

eco3-frozen: eco3-layout
	python3 flow/eco_last_frozen.py $(ECO3_LAYOUT)/reports/eco_cells.txt $(ECO3_FROZEN)

eco3-frozen-check: eco3-layout
	@python3 flow/eco_last_frozen.py $(ECO3_LAYOUT)/reports/eco_cells.txt $(ECO3_LAYOUT)/frozen.toml > /dev/null
	@if cmp -s $(ECO3_LAYOUT)/frozen.toml $(ECO3_FROZEN_COMMITTED); then \
	  echo "eco3-frozen-check: PASS ($$(grep -c "^  '" $(ECO3_FROZEN_COMMITTED)) cells listed, as the ECO layout gives)"; \
	else \
	  diff $(ECO3_LAYOUT)/frozen.toml $(ECO3_FROZEN_COMMITTED) | head -5; \
	  echo "eco3-frozen-check: FAIL ($(ECO3_FROZEN_COMMITTED) differs from the ECO layout's cell report)"; exit 1; \
	fi

eco3-frozen-check-bad: eco3-layout
	@sed '0,/^  '"'"'/{/^  '"'"'/d}' $(ECO3_FROZEN) > $(ECO3_LAYOUT)/frozen_bad.toml
	@if $(MAKE) --no-print-directory eco3-frozen-check ECO3_FROZEN_COMMITTED=$(ECO3_LAYOUT)/frozen_bad.toml > $(ECO3_LAYOUT)/frozen_bad.log 2>&1; then \
	  echo "eco3-frozen-check-bad: FAIL (a list without one cell passed)"; exit 1; \
	elif grep -q '^eco3-frozen-check: FAIL' $(ECO3_LAYOUT)/frozen_bad.log; then \
	  grep '^eco3-frozen-check: FAIL' $(ECO3_LAYOUT)/frozen_bad.log; echo "eco3-frozen-check-bad: PASS (the check caught the missing name)"; \
	else \
	  tail -5 $(ECO3_LAYOUT)/frozen_bad.log; echo "eco3-frozen-check-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

.PHONY: eco3-frozen eco3-frozen-check eco3-frozen-check-bad

# PATHS BEFORE AND AFTER
# The paths of release 1.3's table, on its layout and on this one, one corner a session:
# setup at SS and hold at FF. The BIST read to the comparators ends at the new compare flops
# too. Both sessions take release 1.3's input registers, since the observation points add none.
ECO3_PATHS = $(ECO3_DIR)/paths

eco3-paths: eco3-layout
	@mkdir -p $(ECO3_PATHS)
	@for release in 1.3 1.4; do \
	  dir=$$( [ $$release = 1.3 ] && echo $(ECO2_LAYOUT) || echo $(ECO3_LAYOUT) ); \
	  for corner in slow fast; do \
	    LAYOUT_DIR=$$dir PATHS_CORNER=$$corner PATHS_INPUT_REGISTERS=$(ECO2_LAYOUT)/reports/input_registers.txt \
	      PATHS_OUT=$(ECO3_PATHS)/$$release.$$corner.tsv THREADS=$(LAYOUT_THREADS) \
	      $(LAYOUT_RUN) flow/eco_paths.tcl > $(ECO3_PATHS)/$$release.$$corner.log 2>&1 \
	      || { tail -n 20 $(ECO3_PATHS)/$$release.$$corner.log; exit 1; }; \
	  done; \
	done
	@for file in 1.3.slow 1.4.slow 1.3.fast 1.4.fast; do \
	  test "$$(head -n 1 $(ECO3_PATHS)/$$file.tsv | cut -f 1)" = path || { echo "eco3-paths: $$file.tsv has no header"; exit 1; }; \
	done
	@awk -F '\t' 'FNR == 1 { file++; next } \
	  { key = $$1 "\t" $$2; if (!(key in seen)) { seen[key] = 1; order[++rows] = key } slack[key, file] = $$5; \
	    if (file == 2) worst[key] = $$6 } \
	  END { printf "%-28s %-8s %12s %12s %12s %12s  %s\n", "path", "mode", "setup SS 1.3", "setup SS 1.4", \
	      "hold FF 1.3", "hold FF 1.4", "worst setup path of 1.4"; \
	    for (i = 1; i <= rows; i++) { split(order[i], part, "\t"); \
	      printf "%-28s %-8s %12s %12s %12s %12s  %s\n", part[1], part[2], slack[order[i], 1], slack[order[i], 2], \
	        slack[order[i], 3], slack[order[i], 4], worst[order[i]] } }' \
	  $(ECO3_PATHS)/1.3.slow.tsv $(ECO3_PATHS)/1.4.slow.tsv $(ECO3_PATHS)/1.3.fast.tsv $(ECO3_PATHS)/1.4.fast.tsv \
	  | tee $(ECO3_PATHS)/table.txt

.PHONY: eco3-paths
