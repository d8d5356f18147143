# Release 2.4: gated macro clocks
# Release 2.3's function with late_mute in the RTL and a clock gate on
# every macro, laid out afresh on release 2.2's frame with 2.2's islands and
# decap. Included by the top-level Makefile after release 2.3, none of
# whose stages it changes.

include gated/config.mk

GATED := medaka_pgc_gated
G ?= build/$(GATED)
GATED_SOURCE := $(G)/source
GATED_PATCHES ?= gated/rtl.patch gated/recovery.patch
GATED_BENCH_PATCH := gated/bench.patch
GATED_CASES := gated/cases
GATED_DESIGN := $(G)/design.json
GATED_SYNTH := $(G)/synth/$(DESIGN).v
GATED_CONFIG := signoff/$(GATED).toml
GATED_SIGNOFF_OUT := build/signoff/medaka_pgc-gated
GATED_OWN_CHECK_OUT := build/owncheck_gated
GATED_ISLANDS := $(G)/spares/islands.tsv
GATED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATED_SOURCE)/design.json"))["files"]))' 2>/dev/null)

.PHONY: gated-source gated-design gated-synth

# Patched source copy: release 1.1's patches, release 2.3's, the gates, then
# the bench's own case
gated-source: $(GATED_SOURCE)/design.json

$(G)/source.sha256: eco/prepare_source.py $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES) $(GATED_BENCH_PATCH) design.json $(RTL_FILES) \
  $(wildcard tb/*.sv) $(wildcard tests/cases/*) $(wildcard model/*.py) FORCE
	$(call stamp,)

$(GATED_SOURCE)/design.json: $(G)/source.sha256
	python3 eco/prepare_source.py --out $(GATED_SOURCE) $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES) $(GATED_BENCH_PATCH)

# Design file of the release: the grade's, with the bench's case folder
# moved to the release's own source copy
gated-design: $(GATED_DESIGN)

$(GATED_DESIGN): $(GATED_SOURCE)/design.json fast/design_file.py fast/bench.patch gated/design_file.py
	@mkdir -p $(@D)
	python3 fast/design_file.py --source $< --bench-patch fast/bench.patch --out $(@D)
	python3 gated/design_file.py --design $@ --cases $(GATED_SOURCE)/tests/cases/ --data $(GATED_CASES)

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

# The trim takes hold buffers off the sync inputs down to its own hold
# margin (gated/config.mk).
GATED_STAGE_ENV_trim = HOLD_MARGIN=$(GATED_TRIM_HOLD_MARGIN)

define gated_stage
$(G)/$(1)/inputs.sha256: $(3) $(2) $(4) $(GATED_COMMON) FORCE
	$$(call stamp,$$(GATED_ENV) $$(GATED_STAGE_ENV_$(1)))

$(G)/$(1)/$(DESIGN).odb: $(G)/$(1)/inputs.sha256
	@mkdir -p $(G)/$(1)
	$(if $(GATED_PRE_$(1)),$$(GATED_ENV) $$(PNR_CMD) $$(PNR_LOG) $(G)/$(1)/pre.log $(GATED_PRE_$(1)) > /dev/null 2>&1 || \
	  { tail -30 $(G)/$(1)/pre.log; exit 1; })
	$$(GATED_ENV) $$(GATED_STAGE_ENV_$(1)) $$(PNR_CMD) $$(PNR_LOG) $(G)/$(1)/$(1).log $(2) > /dev/null 2>&1 || \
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
GATED_LAYOUT_INPUTS := gated/config.mk gated/rtl.patch gated/recovery.patch gated/gates.tcl gated/global_place.tcl \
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

# Spare and decap checks of the release, with release 2.2's scripts
.PHONY: gated-spare-check gated-decap-check gated-fences
gated-spare-check: $(G)/final/$(DESIGN).odb
	@mkdir -p $(GATED_OWN_CHECK_OUT)/spares
	@$(GATED_ENV) CHECK_DB=$< SPARE_CHAINS=$(G)/global_place/scan_chains.tsv \
	  SPARE_CHECK_BEFORE_TREE=0 CHECK_SCRATCH=$(GATED_OWN_CHECK_OUT) \
	  $(PNR_CMD) $(PNR_LOG) $(GATED_OWN_CHECK_OUT)/spares/spares.log spares/spare_check.tcl \
	  > $(GATED_OWN_CHECK_OUT)/spares/stdout.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(CHECK|fail:|  )' $(GATED_OWN_CHECK_OUT)/spares/stdout.txt; \
	  grep -q '^CHECK spares ' $(GATED_OWN_CHECK_OUT)/spares/stdout.txt || \
	    echo "CHECK spares FAIL did not run (exit $$status, see $(GATED_OWN_CHECK_OUT)/spares/spares.log)"; \
	  grep -q '^CHECK spares PASS' $(GATED_OWN_CHECK_OUT)/spares/stdout.txt && test $$status -eq 0

gated-decap-check: $(G)/final/$(DESIGN).odb spares/decap_cap.tsv
	@mkdir -p $(GATED_OWN_CHECK_OUT)/decap
	@python3 spares/decap_check.py --def $(G)/final/$(DESIGN).def \
	  --floorplan-def $(G)/floorplan/$(DESIGN).def --caps spares/decap_cap.tsv \
	  --power $(GATED_SIGNOFF_OUT)/power/instances.tsv --vdd 0.7 --clock-ghz 1.25 \
	  --out $(GATED_OWN_CHECK_OUT)/decap/decap.rpt

# Fence structure against release 1.0's final layout
gated-fences: $(G)/final/$(DESIGN).odb $(B)/final/$(DESIGN).odb
	@python3 checks/fence_structure.py $(B)/final/$(DESIGN).def $(G)/final/$(DESIGN).def

# Sign-off of the release
# The sign-off run of its configuration, then release 2.2's own checks on
# its database (the reset X-check on the final netlist), the duty cycle in
# mode func_base, its per-lane table, the fence structure, the spare and
# decap checks, the gate structure, the bench's own case and the power
# window.
GATED_RUN_NAME ?= release_2_4
GATED_LANE_TABLE := doc/lane_offsets_2_4.rst
GATED_LANE_INPUTS := $(SPARES_LANE_INPUTS) metal_eco/rtl.patch $(GATED_LAYOUT_INPUTS)
GATED_CHECK_SETTINGS = $(SPARES_CHECK_SETTINGS) BUILD_DIR=$(G) SIGNOFF_OUT=$(GATED_SIGNOFF_OUT) \
  OWN_CHECK_OUT=$(GATED_OWN_CHECK_OUT) SYNTH_NETLIST=$(GATED_SYNTH) RUN_NAME=$(GATED_RUN_NAME) \
  LANE_TABLE=$(GATED_LANE_TABLE) LANE_INPUTS="$(GATED_LANE_INPUTS)" \
  RESET_XCHECK_ARGS="--design $(GATED_DESIGN) --bench $(GATED_SOURCE)/tb/reset_xcheck_tb.sv --netlist $(G)/final/$(DESIGN).v" \
  SCAN_SHIFT_ARGS="--chains $(G)/global_place/scan_chains.tsv"

.PHONY: gated-signoff gated-own-checks gated-lane-table gated-duty-base

gated-signoff: gated
	@status=0; \
	signoff run $(GATED_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory gated-own-checks || status=1; \
	exit $$status

gated-own-checks: $(G)/final/$(DESIGN).v
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(GATED_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory gated-duty-base || status=1; \
	$(MAKE) --no-print-directory lane-table-check $(GATED_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory gated-fences || status=1; \
	$(MAKE) --no-print-directory gated-spare-check || status=1; \
	$(MAKE) --no-print-directory gated-decap-check || status=1; \
	$(MAKE) --no-print-directory gated-gate-check || status=1; \
	$(MAKE) --no-print-directory gated-cases-check || status=1; \
	$(MAKE) --no-print-directory power-window WINDOW_CONFIG=$(GATED_CONFIG) WINDOW_OUT=$(GATED_OWN_CHECK_OUT)/power_window \
	  || status=1; \
	exit $$status

# Duty cycle of the forwarded clocks at 1,000 ps
gated-duty-base:
	@$(MAKE) --no-print-directory clock-duty $(GATED_CHECK_SETTINGS) FUNC_SDC=fast/func_base.sdc \
	  OWN_CHECK_OUT=$(GATED_OWN_CHECK_OUT)/func_base

gated-lane-table:
	$(MAKE) --no-print-directory lane-table $(GATED_CHECK_SETTINGS)

# Small pictures of the release's layout and its congestion map, committed
.PHONY: gated-readme-picture gated-congestion-picture gated-floorplan-picture
gated-floorplan-picture: $(G)/final/$(DESIGN).def gated/floorplan_picture.py compact/region_plan.py
	@mkdir -p doc/images
	python3 gated/floorplan_picture.py --def $< --out doc/images/floorplan_2_4.png

gated-readme-picture: $(G)/final/$(DESIGN).odb flow/routed_picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(G)/final/$(DESIGN).def PICTURE_FILE=doc/images/layout_2_4.png PICTURE_RESOLUTION=0.4 \
	  $(VIEW_CMD) $(VIEW_LOG) $(G)/final/readme_picture.log flow/routed_picture.tcl

gated-congestion-picture: $(G)/final/$(DESIGN).odb checks/congestion_map.tcl checks/congestion_map.py
	@mkdir -p doc/images
	@$(MAKE) --no-print-directory congestion-map CONGESTION_DB=$(G)/final/$(DESIGN).odb \
	  CONGESTION_OUT=$(G)/congestion CONGESTION_PNG=doc/images/congestion_2_4.png

# Landing checks of the release
# Its bench, its flow through global placement with the floorplan checks
# and the spare check before the tree, its netlist's equivalence with the
# patched RTL, and the early sign-off.
.PHONY: gated-model-test gated-bench gated-ci-check gated-ci-equiv gated-ci-early
gated-model-test: $(GATED_SOURCE)/design.json
	python3 $(GATED_SOURCE)/model/test_model.py

gated-bench: $(GATED_DESIGN)
	signoff run $(GATED_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/gated_bench

# The bench with coverage and mutants, while 2.4's bench patch is not locked
.PHONY: gated-ci-bench
gated-ci-bench: $(GATED_DESIGN)
	signoff run $(GATED_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/gated_ci_bench

gated-ci-check: $(G)/global_place/$(DESIGN).odb
	@$(GATED_ENV) CHECK_UTILIZATION_ABOVE=65 CHECK_DB=$< CHECK_REPORT=$(G)/global_place/check_placed.rpt \
	  $(PNR_CMD) $(PNR_LOG) $(G)/global_place/check_placed.log fast/check_placed.tcl > /dev/null; \
	  status=$$?; cat $(G)/global_place/check_placed.rpt; test $$status -eq 0
	@$(MAKE) --no-print-directory floorplan-check $(GATED_CHECK_SETTINGS) CHECK_DB=$<
	@mkdir -p $(GATED_OWN_CHECK_OUT)/spares_placed
	@$(GATED_ENV) CHECK_DB=$< SPARE_CHAINS=$(G)/global_place/scan_chains.tsv SPARE_CHECK_BEFORE_TREE=1 \
	  CHECK_SCRATCH=$(GATED_OWN_CHECK_OUT)/spares_placed \
	  $(PNR_CMD) $(PNR_LOG) $(GATED_OWN_CHECK_OUT)/spares_placed/spares.log spares/spare_check.tcl \
	  > $(GATED_OWN_CHECK_OUT)/spares_placed/stdout.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(CHECK|fail:)' $(GATED_OWN_CHECK_OUT)/spares_placed/stdout.txt; \
	  grep -q '^CHECK spares PASS' $(GATED_OWN_CHECK_OUT)/spares_placed/stdout.txt && test $$status -eq 0

$(G)/global_place/$(DESIGN).v: $(G)/global_place/$(DESIGN).odb flow/write_netlist.tcl
	$(GATED_ENV) NETLIST_STAGE=global_place $(PNR_CMD) $(PNR_LOG) $(G)/global_place/netlist.log \
	  flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(G)/global_place/netlist.log; exit 1; }

gated-ci-equiv: $(G)/global_place/$(DESIGN).v
	THREADS=$(THREADS) $(DESIGN_EQUIV_CMD) $(GATED_SOURCE)/design.json $< $(G)/equiv_global_place $(G)/synth/stages

gated-ci-early: $(G)/global_place/$(DESIGN).odb $(GATED_DESIGN)
	signoff run $(GATED_CONFIG) --early $(G)/global_place/$(DESIGN).def --out build/signoff/gated_early

include gated/handoff.mk

# Release 2.2 on the playing channel
# Power and IR drop of 2.2's final database over the pulse train, by a
# configuration of its own that make signoff does not run, and the stated
# IR case on that power. That case misses 3% on 2.2's grid, so the target
# ends on its FAIL line.
.PHONY: spares-playing
SPARES_PLAYING_OUT := build/signoff/medaka_pgc-spares-playing
spares-playing: $(S)/final/$(DESIGN).gds $(SPARES_DESIGN)
	signoff run signoff/medaka_pgc_spares_playing.toml --only power,ir -j $(THREADS) --out $(SPARES_PLAYING_OUT)
	@$(MAKE) --no-print-directory ir-drop $(SPARES_CHECK_SETTINGS) SIGNOFF_OUT=$(SPARES_PLAYING_OUT) \
	  OWN_CHECK_OUT=build/owncheck_spares_playing

# Sync case of the extra bench run, generated with the reference model of
# the release's source copy and committed; the check regenerates it
.PHONY: gated-cases gated-cases-check
gated-cases: $(GATED_SOURCE)/design.json gated/case_sync_due.py
	python3 gated/case_sync_due.py --model $(GATED_SOURCE)/model --out gated/cases

gated-cases-check: $(GATED_SOURCE)/design.json gated/case_sync_due.py
	@rm -rf $(G)/cases && mkdir -p $(G)/cases
	@python3 gated/case_sync_due.py --model $(GATED_SOURCE)/model --out $(G)/cases > $(G)/cases/generate.log 2>&1 || \
	  { cat $(G)/cases/generate.log; echo "CHECK generated FAIL gated/case_sync_due.py did not run"; exit 1; }
	@if diff -r -q gated/cases $(G)/cases/ -x generate.log > /dev/null; then \
	  echo "CHECK generated PASS gated/cases equals the case just generated"; \
	else echo "CHECK generated FAIL gated/cases differs from $(G)/cases (make gated-cases)"; exit 1; fi
