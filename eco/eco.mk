# RELEASE 1.1 ECO
# The patch in eco/ changes the RTL and the bench of release 1.0 in a copy. The copy gets its
# own design description, so that sign-off and the benches run on it while rtl/ and tb/ stay
# as released.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/regions.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_CONFIG = signoff/ragwort_dbp_eco.toml
ECO_BIST_CONFIG = signoff/ragwort_dbp_eco_bist.toml

$(ECO_DIR)/src.hash: FORCE
	$(call content_hash,$(ECO_PATCH) $(RTL) $(wildcard tb/*.sv tb/models/*.sv tb/cells/*.sv) design.json,)

$(ECO_DESIGN): $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  src = sys.argv[1] + "/"; \
	  d["files"] = [src + f for f in d["files"]]; \
	  d["bench"]["files"] = [src + f for f in d["bench"]["files"]]; \
	  d["model"] = src + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

eco-source: $(ECO_DESIGN)

.PHONY: eco-source

# SYNTHESIS OF THE PATCHED COPY
# The same synthesis as release 1.0, on the copy's RTL
ECO_NETLIST = $(ECO_DIR)/synth/ragwort_dbp.v

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL="$(ECO_RTL)"

# LAYOUT ECO
# One stage on the routed release 1.0 database. It runs again when its scripts, the
# patched netlist or the release 1.0 layout change. The views and checks of an earlier
# ECO layout are removed with it.
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_SCRIPTS = flow/eco_regions.tcl flow/eco_scan.tcl flow/eco_netlist.py eco/register_map.py $(LAYOUT_ECO_HOOK)

$(ECO_DIR)/register_map.tsv: eco/register_map.py
	@mkdir -p $(@D)
	python3 eco/register_map.py > $@

$(ECO_LAYOUT)/stamps/eco_regions.hash: eco-synth FORCE
	$(call content_hash,$(ECO_SCRIPTS) $(LAYOUT_COMMON) $(ECO_NETLIST) $(LAYOUT_DIR)/stamps/eco.hash,$(LAYOUT_THREADS))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/stamps/eco_regions.hash $(LAYOUT_DIR)/final.odb $(ECO_DIR)/register_map.tsv
	@rm -rf $(ECO_LAYOUT)/work $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/reports/final.rpt $(ECO_DIR)/views $(ECO_DIR)/checks
	@mkdir -p $(ECO_LAYOUT)/work $(ECO_LAYOUT)/logs
	@echo "layout: eco_regions"
	@LAYOUT_DIR=$(ECO_LAYOUT) NETLIST=$(ECO_NETLIST) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) \
	  ECO_START=$(LAYOUT_DIR)/final.odb ECO_WORK=$(ECO_LAYOUT)/work ECO_NETLIST=$(ECO_NETLIST) \
	  ECO_REGISTER_MAP=$(ECO_DIR)/register_map.tsv ECO_NETLIST_HOOK=$(LAYOUT_ECO_HOOK) \
	  $(LAYOUT_RUN) flow/eco_regions.tcl > $(ECO_LAYOUT)/logs/eco_regions.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/logs/eco_regions.log; exit 1; }
	@grep '^eco' $(ECO_LAYOUT)/logs/eco_regions.log | grep -v 'passes from chain'

# The stage writes these beside its database.
$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def
	@echo "layout: eco gds"
	@$(LAYOUT_STREAM_TECH) --template $(LAYOUT_KLAYOUT_TECH) --output $(ECO_LAYOUT)/klayout.lyt \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO_LAYOUT) > $(ECO_LAYOUT)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' $(LAYOUT_STREAM) -rd design_name=ragwort_dbp -rd in_def=$(ECO_LAYOUT)/final.def \
	  -rd in_files="$(LAYOUT_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_LAYOUT)/klayout.lyt \
	  -rd layer_map="" -r $(LAYOUT_STREAM_SCRIPT) >> $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

$(ECO_LAYOUT)/reports/final.rpt: flow/report.tcl $(LAYOUT_COMMON) $(ECO_LAYOUT)/final.odb
	@echo "layout: eco report"
	@LAYOUT_DIR=$(ECO_LAYOUT) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) REPORT_STAGE=final \
	  $(LAYOUT_RUN) flow/report.tcl > $(ECO_LAYOUT)/logs/report_final.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/logs/report_final.log; exit 1; }

$(ECO_LAYOUT)/final.png: flow/image.tcl $(ECO_LAYOUT)/final.def
	@IMAGE_DEF=$(ECO_LAYOUT)/final.def IMAGE_FILE=$@ $(LAYOUT_VIEW) flow/image.tcl > $(ECO_LAYOUT)/logs/image_final.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/logs/image_final.log; exit 1; }

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/reports/final.rpt

eco-image: $(ECO_LAYOUT)/final.png

# The views and checks are the main flow's rules, pointed at the ECO's folders. The main
# layout folder stays LAYOUT_DIR, so no stage of the main flow can run in the ECO's.
ECO_MAKE = $(MAKE) --no-print-directory VIEW_LAYOUT_DIR=$(ECO_LAYOUT) VIEW_DIR=$(ECO_DIR)/views \
  CHECKS_LAYOUT_DIR=$(ECO_LAYOUT) CHECKS_DIR=$(ECO_DIR)/checks CHECKS_RTL="$(ECO_RTL)" \
  XPROP_NETLISTS="$(ECO_NETLIST) $(ECO_LAYOUT)/final.v"

eco-views: eco-layout
	$(ECO_MAKE) views
	$(MAKE) --no-print-directory $(RELEASE12_ATPG) atpg-stil
	cp $(ECO_DIR)/atpg/ragwort_dbp.stil $(ECO_DIR)/views/

eco-checks: eco-layout
	$(ECO_MAKE) checks

# The exceptions of the ECO sign-off's [frozen] table, from the ECO stage's report. The check
# fails when the committed list is not the one that the ECO layout gives, and its bad case
# drops one name from a copy.
ECO_FROZEN = signoff/ragwort_dbp_eco.frozen.toml
ECO_FROZEN_COMMITTED ?= $(ECO_FROZEN)

eco-frozen: eco-layout
	python3 flow/eco_frozen.py $(ECO_LAYOUT)/reports/eco_cells.txt $(ECO_FROZEN)

eco-frozen-check: eco-layout
	@python3 flow/eco_frozen.py $(ECO_LAYOUT)/reports/eco_cells.txt $(ECO_DIR)/frozen.toml > /dev/null
	@if cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN_COMMITTED); then \
	  echo "eco-frozen-check: PASS ($$(grep -c "^  '" $(ECO_FROZEN_COMMITTED)) removed cells listed, as the ECO layout gives)"; \
	else \
	  diff $(ECO_DIR)/frozen.toml $(ECO_FROZEN_COMMITTED) | head -5; \
	  echo "eco-frozen-check: FAIL ($(ECO_FROZEN_COMMITTED) differs from the ECO layout's removed cells)"; exit 1; \
	fi

eco-frozen-check-bad: eco-layout
	@sed '0,/^  '"'"'/{/^  '"'"'/d}' $(ECO_FROZEN) > $(ECO_DIR)/frozen_bad.toml
	@if $(MAKE) --no-print-directory eco-frozen-check ECO_FROZEN_COMMITTED=$(ECO_DIR)/frozen_bad.toml > $(ECO_DIR)/frozen_bad.log 2>&1; then \
	  echo "eco-frozen-check-bad: FAIL (a list without one removed cell passed)"; exit 1; \
	elif grep -q '^eco-frozen-check: FAIL' $(ECO_DIR)/frozen_bad.log; then \
	  grep '^eco-frozen-check: FAIL' $(ECO_DIR)/frozen_bad.log; echo "eco-frozen-check-bad: PASS (the check caught the missing name)"; \
	else \
	  tail -5 $(ECO_DIR)/frozen_bad.log; echo "eco-frozen-check-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

.PHONY: eco-synth eco-layout eco-image eco-views eco-checks eco-frozen eco-frozen-check eco-frozen-check-bad
