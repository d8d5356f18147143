# Release 2.4: gated macro clocks
# Release 2.3's function with late_mute in the RTL and a clock gate on
# every macro, laid out afresh on release 2.2's frame with 2.2's islands and
# decap. Included by the top-level Makefile after release 2.3, none of
# whose stages it changes.

include gated/config.mk

GATED := medaka_pgc_gated
G ?= build/$(GATED)
GATED_SOURCE := $(G)/source
GATED_PATCHES ?= gated/rtl.patch
GATED_DESIGN := $(G)/design.json
GATED_SYNTH := $(G)/synth/$(DESIGN).v
GATED_CONFIG := signoff/$(GATED).toml
GATED_SIGNOFF_OUT := build/signoff/medaka_pgc-gated
GATED_OWN_CHECK_OUT := build/owncheck_gated
GATED_ISLANDS := $(G)/spares/islands.tsv
GATED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATED_SOURCE)/design.json"))["files"]))' 2>/dev/null)

.PHONY: gated-source gated-design gated-synth

# Patched source copy: release 1.1's patches, release 2.3's, then the gates
gated-source: $(GATED_SOURCE)/design.json

$(G)/source.sha256: eco/prepare_source.py $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES) design.json $(RTL_FILES) \
  $(wildcard tb/*.sv) $(wildcard tests/cases/*) $(wildcard model/*.py) FORCE
	$(call stamp,)

$(GATED_SOURCE)/design.json: $(G)/source.sha256
	python3 eco/prepare_source.py --out $(GATED_SOURCE) $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES)

# Design file of the release: the grade's, with the bench's case folder
# moved to the release's own source copy
gated-design: $(GATED_DESIGN)

$(GATED_DESIGN): $(GATED_SOURCE)/design.json fast/design_file.py fast/bench.patch gated/design_file.py
	@mkdir -p $(@D)
	python3 fast/design_file.py --source $< --bench-patch fast/bench.patch --out $(@D)
	python3 gated/design_file.py --design $@ --cases $(GATED_SOURCE)/tests/cases/

# Synthesis of the patched source for 800 ps, with the 1.0 script
gated-synth: $(GATED_SYNTH)

$(G)/synth/inputs.sha256: $(GATED_SOURCE)/design.json $(FAST_MODE_SDC) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(GATED_RTL); echo '$(FAST_FUNC_SDC)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATED_SYNTH): $(G)/synth/inputs.sha256
	SYNTH_DIR=$(G)/synth RTL_FILES="$(GATED_RTL)" FUNC_SDC=$(FAST_FUNC_SDC) $(SYNTH_CMD) > $(G)/synth/synth.log 2>&1 || \
	  { tail -20 $(G)/synth/synth.log; exit 1; }

# Settings of every session of the release
GATED_ENV = $(SPARES_ENV) BUILD_DIR=$(G) SYNTH_NETLIST=$(GATED_SYNTH) SPARE_ISLANDS=$(GATED_ISLANDS) \
  DECAP_REGIONS=$(G)/decap/regions.tsv
GATED_COMMON := $(SPARES_COMMON) gated/config.mk

.PHONY: gated-floorplan gated-islands gated-global-place gated-place gated-cts gated-decap gated-route \
  gated-final gated gated-gds gated-picture

# Layout stages: stage, script, database before, other inputs
GATED_PRE_trim := fast/trim_hold.tcl

define gated_stage
$(G)/$(1)/inputs.sha256: $(3) $(2) $(4) $(GATED_COMMON) FORCE
	$$(call stamp,$$(GATED_ENV))

$(G)/$(1)/$(DESIGN).odb: $(G)/$(1)/inputs.sha256
	@mkdir -p $(G)/$(1)
	$(if $(GATED_PRE_$(1)),$$(GATED_ENV) $$(PNR_CMD) $$(PNR_LOG) $(G)/$(1)/pre.log $(GATED_PRE_$(1)) > /dev/null 2>&1 || \
	  { tail -30 $(G)/$(1)/pre.log; exit 1; })
	$$(GATED_ENV) $$(PNR_CMD) $$(PNR_LOG) $(G)/$(1)/$(1).log $(2) > /dev/null 2>&1 || \
	  { tail -30 $(G)/$(1)/$(1).log; exit 1; }
endef

# Stages after placement, with timing reports at SS and FF, each corner in
# a session of its own
define gated_closure_stage
$(call gated_stage,$(1),$(2),$(3),$(4) $(BACKEND) flow/corner_timing.tcl)
	@for corner in ss ff; do \
	  $$(GATED_ENV) TIMING_STAGE=$(1) TIMING_CORNER=$$$$corner $$(PNR_CMD) $$(PNR_LOG) $(G)/$(1)/timing_$$$$corner.log \
	    flow/corner_timing.tcl > /dev/null 2>&1 || { tail -30 $(G)/$(1)/timing_$$$$corner.log; exit 1; }; \
	  echo "gated $(1) at $$$$corner:"; cat $(G)/$(1)/timing_$$$$corner.rpt; \
	done
endef

# Island plan and decap regions, from the floorplan
gated-islands: $(GATED_ISLANDS)

$(GATED_ISLANDS): $(G)/floorplan/$(DESIGN).odb $(SPARES_ISLAND_PLAN) compact/region_plan.py
	@mkdir -p $(@D)
	python3 $(SPARES_ISLAND_PLAN) --floorplan-def $(G)/floorplan/$(DESIGN).def --out $@ > $(@D)/island_plan.txt || \
	  { cat $(@D)/island_plan.txt; exit 1; }
	@cat $(@D)/island_plan.txt

$(G)/decap/regions.tsv: $(G)/floorplan/$(DESIGN).odb spares/decap_regions.py compact/region_plan.py
	@mkdir -p $(@D)
	python3 spares/decap_regions.py --floorplan-def $(G)/floorplan/$(DESIGN).def --out $@

# Inputs of the release's layout, whose last commit the per-lane table names
GATED_LAYOUT_INPUTS := gated/config.mk gated/rtl.patch gated/gates.tcl gated/global_place.tcl \
  $(GATED_PDN_SCRIPT)

$(eval $(call gated_stage,floorplan,compact/floorplan.tcl,$(GATED_SYNTH),$(COMPACT_PIN_TABLE)))
$(eval $(call gated_stage,pdn,$(GATED_PDN_SCRIPT),$(G)/floorplan/$(DESIGN).odb,))
$(eval $(call gated_stage,scan,flow/scan.tcl,$(G)/pdn/$(DESIGN).odb,))
$(eval $(call gated_stage,spares,spares/spares.tcl,$(G)/scan/$(DESIGN).odb,$(GATED_ISLANDS)))
$(eval $(call gated_stage,gates,gated/gates.tcl,$(G)/spares/$(DESIGN).odb,))
$(eval $(call gated_stage,global_place,gated/global_place.tcl,$(G)/gates/$(DESIGN).odb,spares/scan_stitch.tcl flow/scan_lib.tcl))
$(eval $(call gated_stage,place,flow/place.tcl,$(G)/global_place/$(DESIGN).odb,))
$(eval $(call gated_closure_stage,cts,fast/cts.tcl,$(G)/place/$(DESIGN).odb,flow/cts.tcl))
$(eval $(call gated_closure_stage,decap,spares/decap.tcl,$(G)/cts/$(DESIGN).odb,$(G)/decap/regions.tsv))
$(eval $(call gated_closure_stage,route,spares/route.tcl,$(G)/decap/$(DESIGN).odb,))
$(eval $(call gated_closure_stage,eco,flow/eco.tcl,$(G)/route/$(DESIGN).odb,))
$(eval $(call gated_closure_stage,trim,fast/trim.tcl,$(G)/eco/$(DESIGN).odb,fast/trim_hold.tcl))
$(eval $(call gated_closure_stage,final,fast/final.tcl,$(G)/trim/$(DESIGN).odb,))

gated-floorplan: $(G)/floorplan/$(DESIGN).odb
gated-global-place: $(G)/global_place/$(DESIGN).odb
gated-place: $(G)/place/$(DESIGN).odb
gated-cts: $(G)/cts/$(DESIGN).odb
gated-decap: $(G)/decap/$(DESIGN).odb
gated-route: $(G)/route/$(DESIGN).odb
gated-final: $(G)/final/$(DESIGN).odb

# GDS, netlist and pictures
gated-gds: $(G)/final/$(DESIGN).gds

$(G)/final/$(DESIGN).gds: $(G)/final/$(DESIGN).odb flow/merge_gds.py
	$(GDS_CMD) flow/merge_gds.py $(G)/final/$(DESIGN).def $@ > $(G)/final/gds.log 2>&1 || \
	  { tail -20 $(G)/final/gds.log; exit 1; }

$(G)/final/$(DESIGN).v: $(G)/final/$(DESIGN).odb flow/write_netlist.tcl
	$(GATED_ENV) NETLIST_STAGE=final $(PNR_CMD) $(PNR_LOG) $(G)/final/netlist.log \
	  flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(G)/final/netlist.log; exit 1; }

gated-picture: $(G)/place/placed.png $(G)/final/routed.png

$(G)/place/placed.png: $(G)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(G)/place/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(G)/place/picture.log flow/picture.tcl

$(G)/final/routed.png: $(G)/final/$(DESIGN).odb flow/routed_picture.tcl
	PICTURE_DEF=$(G)/final/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(G)/final/picture.log flow/routed_picture.tcl

gated: gated-design gated-gds gated-picture

# Worst paths by class at SS in mode func, on a stage's database
.PHONY: gated-paths
GATED_PATH_STAGE ?= cts
gated-paths: $(G)/$(GATED_PATH_STAGE)/$(DESIGN).odb fast/trial_paths.tcl
	@mkdir -p $(G)/paths
	@$(GATED_ENV) TIMING_STAGE=$(GATED_PATH_STAGE) TRIAL_REPORT=$(G)/paths/$(GATED_PATH_STAGE).rpt \
	  $(PNR_CMD) $(PNR_LOG) $(G)/paths/$(GATED_PATH_STAGE).log fast/trial_paths.tcl > /dev/null 2>&1 || \
	  { tail -20 $(G)/paths/$(GATED_PATH_STAGE).log; exit 1; }
	@cat $(G)/paths/$(GATED_PATH_STAGE).rpt

# DAC window, one corner a session, with release 2.0's window script
.PHONY: gated-window
GATED_WINDOW_STAGES ?= cts final
gated-window: $(foreach stage,$(GATED_WINDOW_STAGES),$(G)/window/$(stage)/window_ss.tsv)

$(G)/window/%/window_ss.tsv: $(G)/%/$(DESIGN).odb compact/window_timing.tcl
	@mkdir -p $(@D)
	@for corner in ss ff; do \
	  $(GATED_ENV) TIMING_DB=$< TIMING_CORNER=$$corner TIMING_DIR=$(@D) \
	    TIMING_PARASITICS=$(if $(filter cts place decap,$*),placement,extract) \
	    $(PNR_CMD) $(PNR_LOG) $(@D)/timing_$$corner.log compact/window_timing.tcl > /dev/null 2>&1 || \
	    { tail -20 $(@D)/timing_$$corner.log; exit 1; }; \
	  echo "gated $* window timing at $$corner:"; cat $(@D)/timing_$$corner.rpt; \
	done

# Enable paths of the macro clock gates, on a stage's database
.PHONY: gated-enable-paths
GATED_ENABLE_STAGE ?= place
gated-enable-paths: $(G)/$(GATED_ENABLE_STAGE)/$(DESIGN).odb gated/enable_paths.tcl
	@mkdir -p $(G)/paths
	@$(GATED_ENV) TIMING_STAGE=$(GATED_ENABLE_STAGE) ENABLE_REPORT=$(G)/paths/enable_$(GATED_ENABLE_STAGE).rpt \
	  $(PNR_CMD) $(PNR_LOG) $(G)/paths/enable_$(GATED_ENABLE_STAGE).log gated/enable_paths.tcl > /dev/null 2>&1 || \
	  { tail -20 $(G)/paths/enable_$(GATED_ENABLE_STAGE).log; exit 1; }
	@cat $(G)/paths/enable_$(GATED_ENABLE_STAGE).rpt

# Gate structure of the final netlist, and the check's own cases on broken
# copies of it
.PHONY: gated-gate-check gated-gate-check-test
gated-gate-check: $(G)/final/$(DESIGN).v gated/gate_check.py
	@mkdir -p $(GATED_OWN_CHECK_OUT)/gates
	@python3 gated/gate_check.py $< --out $(GATED_OWN_CHECK_OUT)/gates/gates.tsv

gated-gate-check-test: $(G)/final/$(DESIGN).v gated/gate_check.py gated/gate_check_test.sh
	@gated/gate_check_test.sh $< $(GATED_OWN_CHECK_OUT)/gate_check_test
