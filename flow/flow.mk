# LAYOUT STAGES
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_TECH_LEF = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef
LAYOUT_CELL_LEFS = $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_MACRO_LEFS = $(foreach cell,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(LAYOUT_PLATFORM)/lef/$(cell).lef)
LAYOUT_GDS_FILES = $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_KLAYOUT_TECH = $(LAYOUT_PLATFORM)/KLayout/asap7.lyt
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 4
LAYOUT_NETLIST ?= build/synth/ragwort_dbp.v
LAYOUT_SDC ?= constraints/ragwort_dbp.sdc
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl tools/layout.mk

ECO_SCRIPT ?=
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(LAYOUT_THREADS) \
  ECO_SCRIPT=$(ECO_SCRIPT)

define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $(LAYOUT_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

# STAGE INPUTS
# A stage runs again when the content of its script, the settings, the constraints or the
# stage before it changes. Dates alone move with every new checkout.
LAYOUT_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/modes/*.sdc)

PIN_ORDER_DIR ?= views
PIN_ORDER_FILES = $(foreach edge,west south,$(PIN_ORDER_DIR)/ragwort_dbp.$(edge).pins)

$(LAYOUT_DIR)/stamps/floorplan.hash: FORCE
	$(call content_hash,flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(wildcard $(PIN_ORDER_FILES)),$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/scan_swap.hash: $(LAYOUT_DIR)/stamps/floorplan.hash FORCE
	$(call content_hash,flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stamps/floorplan.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/pdn.hash: $(LAYOUT_DIR)/stamps/scan_swap.hash FORCE
	$(call content_hash,flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stamps/scan_swap.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/place.hash: $(LAYOUT_DIR)/stamps/pdn.hash FORCE
	$(call content_hash,flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stamps/pdn.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/scan_stitch.hash: $(LAYOUT_DIR)/stamps/place.hash FORCE
	$(call content_hash,flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stamps/place.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/detail_place.hash: $(LAYOUT_DIR)/stamps/scan_stitch.hash FORCE
	$(call content_hash,flow/detail_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stamps/scan_stitch.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/cts.hash: $(LAYOUT_DIR)/stamps/detail_place.hash FORCE
	$(call content_hash,flow/cts.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stamps/detail_place.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/route.hash: $(LAYOUT_DIR)/stamps/cts.hash FORCE
	$(call content_hash,flow/route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stamps/cts.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/finish.hash: $(LAYOUT_DIR)/stamps/route.hash FORCE
	$(call content_hash,flow/finish.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stamps/route.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/stamps/eco.hash: $(LAYOUT_DIR)/stamps/finish.hash FORCE
	$(call content_hash,flow/eco.tcl $(LAYOUT_COMMON) $(ECO_SCRIPT) $(LAYOUT_DIR)/stamps/finish.hash,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/stamps/floorplan.hash $(LAYOUT_NETLIST)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/stamps/scan_swap.hash $(LAYOUT_DIR)/floorplan.odb
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/stamps/pdn.hash $(LAYOUT_DIR)/scan_swap.odb
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/stamps/place.hash $(LAYOUT_DIR)/pdn.odb
	$(call layout_stage,place)

$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/stamps/scan_stitch.hash $(LAYOUT_DIR)/place.odb
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/detail_place.odb: $(LAYOUT_DIR)/stamps/detail_place.hash $(LAYOUT_DIR)/scan_stitch.odb
	$(call layout_stage,detail_place)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/stamps/cts.hash $(LAYOUT_DIR)/detail_place.odb
	$(call layout_stage,cts)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/stamps/route.hash $(LAYOUT_DIR)/cts.odb
	$(call layout_stage,route)

$(LAYOUT_DIR)/filled.odb: $(LAYOUT_DIR)/stamps/finish.hash $(LAYOUT_DIR)/route.odb
	$(call layout_stage,finish)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/stamps/eco.hash $(LAYOUT_DIR)/filled.odb
	$(call layout_stage,eco)

# The ECO stage writes final.def and final.spef beside its database.
# The stream's technology names the LEFs relative to the DEF's folder.
LAYOUT_LEFS = $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb
	@echo "layout: gds"
	@$(LAYOUT_STREAM_TECH) --template $(LAYOUT_KLAYOUT_TECH) --output $(LAYOUT_DIR)/klayout.lyt \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(LAYOUT_DIR) > $(LAYOUT_DIR)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' $(LAYOUT_STREAM) -rd design_name=ragwort_dbp -rd in_def=$(LAYOUT_DIR)/final.def \
	  -rd in_files="$(LAYOUT_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LAYOUT_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(LAYOUT_STREAM_SCRIPT) >> $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

$(LAYOUT_DIR)/reports/%.rpt: flow/report.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/%.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: report $*"
	@$(LAYOUT_ENV) REPORT_STAGE=$* $(LAYOUT_RUN) flow/report.tcl > $(LAYOUT_DIR)/logs/report_$*.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/report_$*.log; exit 1; }

# CHECKS AND VIEWS
signoff/bumps.toml: flow/bumps.tcl $(LAYOUT_DIR)/pdn.odb
	@$(LAYOUT_ENV) BUMPS_TOML=$@ $(LAYOUT_RUN) flow/bumps.tcl > $(LAYOUT_DIR)/logs/bumps.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/bumps.log; exit 1; }

$(LAYOUT_DIR)/placed.png: flow/image.tcl $(LAYOUT_DIR)/detail_place.odb
	@IMAGE_DEF=$(LAYOUT_DIR)/detail_place.def IMAGE_FILE=$@ $(LAYOUT_VIEW) flow/image.tcl > $(LAYOUT_DIR)/logs/image.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/image.log; exit 1; }

# HAND-OFF VIEWS
# A session for each corner, the slow one last since it also writes the abstract,
# the constraints of each mode, the netlist, the SPEF and the pin order. The folder
# is emptied first, so that no view of an earlier layout is left beside them.
VIEW_DIR ?= $(BUILD)/views
VIEW_LAYOUT_DIR ?= $(LAYOUT_DIR)
VIEW_INPUTS = flow/views.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(VIEW_LAYOUT_DIR)/final.odb \
  $(VIEW_LAYOUT_DIR)/final.gds $(VIEW_LAYOUT_DIR)/final.spef

# The ECO stage writes the SPEF with its database.
$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb ;

$(VIEW_DIR)/ragwort_dbp_FF.lib: $(VIEW_INPUTS)
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR) $(VIEW_LAYOUT_DIR)/logs
	@echo "views: fast"
	@$(LAYOUT_ENV) LAYOUT_DIR=$(VIEW_LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=fast $(LAYOUT_RUN) flow/views.tcl \
	  > $(VIEW_LAYOUT_DIR)/logs/views_fast.log 2>&1 || { tail -n 30 $(VIEW_LAYOUT_DIR)/logs/views_fast.log; exit 1; }

$(VIEW_DIR)/ragwort_dbp_SS.lib: $(VIEW_INPUTS) $(VIEW_DIR)/ragwort_dbp_FF.lib
	@echo "views: slow"
	@$(LAYOUT_ENV) LAYOUT_DIR=$(VIEW_LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=slow $(LAYOUT_RUN) flow/views.tcl \
	  > $(VIEW_LAYOUT_DIR)/logs/views_slow.log 2>&1 || { tail -n 30 $(VIEW_LAYOUT_DIR)/logs/views_slow.log; exit 1; }

.PHONY: views
views: $(VIEW_DIR)/ragwort_dbp_SS.lib

# PIN ORDER
# The layout must put every pin where the committed order puts it.
PINS_CHECKED ?= $(VIEW_DIR)

check-pins: $(VIEW_DIR)/ragwort_dbp_SS.lib
	@for edge in west east south; do \
	  cmp -s $(PIN_ORDER_DIR)/ragwort_dbp.$$edge.pins $(PINS_CHECKED)/ragwort_dbp.$$edge.pins \
	    || { echo "check-pins: FAIL (the $$edge edge of $(PINS_CHECKED) differs from $(PIN_ORDER_DIR))"; exit 1; }; \
	done; \
	echo "check-pins: PASS (every pin of the layout stands where $(PIN_ORDER_DIR) puts it)"

# Two west pins swapped in a copy of the layout's own order
check-pins-bad: $(VIEW_DIR)/ragwort_dbp_SS.lib
	@rm -rf $(BUILD)/checks/pins_bad && mkdir -p $(BUILD)/checks/pins_bad
	@cp $(VIEW_DIR)/*.pins $(BUILD)/checks/pins_bad/
	@awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' \
	  $(VIEW_DIR)/ragwort_dbp.west.pins > $(BUILD)/checks/pins_bad/ragwort_dbp.west.pins
	@if out=$$($(MAKE) --no-print-directory check-pins PINS_CHECKED=$(BUILD)/checks/pins_bad 2>&1); then \
	  echo "$$out"; echo "check-pins-bad: FAIL (the check passed two swapped west pins)"; exit 1; \
	elif echo "$$out" | grep -q 'check-pins: FAIL (the west edge'; then \
	  echo "$$out"; echo "check-pins-bad: PASS (the check caught the swapped pins)"; \
	else \
	  echo "$$out"; echo "check-pins-bad: FAIL (the check failed for another reason)"; exit 1; \
	fi

.PHONY: check-pins check-pins-bad

$(LAYOUT_DIR)/final.png: flow/image.tcl $(LAYOUT_DIR)/final.odb
	@IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_FILE=$@ $(LAYOUT_VIEW) flow/image.tcl > $(LAYOUT_DIR)/logs/image_final.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/image_final.log; exit 1; }

.PHONY: layout-final
layout-final: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/reports/final.rpt signoff/bumps.toml

.PHONY: layout-placed layout-check layout-image layout-clean
layout-placed: $(LAYOUT_DIR)/reports/detail_place.rpt

layout-check: $(LAYOUT_DIR)/detail_place.odb
	$(call layout_stage,check_floorplan)

layout-image: $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/final.png

layout-clean:
	rm -rf $(LAYOUT_DIR)
