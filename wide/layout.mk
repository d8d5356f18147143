# Layout of release 3.0
# 2.4's stages on the eight-bank floorplan, included by wide/wide.mk. The
# stages run 2.4's scripts and those of the releases before it where they
# serve, and 3.0's own copies of the floorplan, grid and gate placement.

include wide/config.mk

WIDE_ISLANDS := $(W)/spares/islands.tsv

# Settings of every session of the release
WIDE_ENV = $(GATED_ENV) BUILD_DIR=$(W) SYNTH_NETLIST=$(WIDE_SYNTH) MACROS="$(WIDE_MACROS)" \
  SPARE_ISLANDS=$(WIDE_ISLANDS) DECAP_REGIONS=$(W)/decap/regions.tsv \
  WIDE_BLOCK_TOP_MAX=$(WIDE_BLOCK_TOP_MAX) PLACE_DENSITY=$(WIDE_PLACE_DENSITY)
WIDE_COMMON := $(GATED_COMMON) wide/config.mk

.PHONY: wide-floorplan wide-islands wide-global-place wide-place wide-cts wide-decap wide-route \
  wide-final wide wide-gds wide-picture

# Layout stages: stage, script, database before, other inputs
WIDE_PRE_trim := fast/trim_hold.tcl
WIDE_STAGE_ENV_trim = HOLD_MARGIN=$(WIDE_TRIM_HOLD_MARGIN)
WIDE_STAGE_ENV_setup_eco = WIDE_SETUP_ECO_MARGIN=$(WIDE_SETUP_ECO_MARGIN)
WIDE_STAGE_ENV_vt_recovery = WIDE_VT_RECOVERY_MARGIN=$(WIDE_VT_RECOVERY_MARGIN) \
  WIDE_VT_RECOVERY_SLEW=$(WIDE_VT_RECOVERY_SLEW)

define wide_stage
$(W)/$(1)/inputs.sha256: $(3) $(2) $(4) $(WIDE_COMMON) FORCE
	$$(call stamp,$$(WIDE_ENV) $$(WIDE_STAGE_ENV_$(1)))

$(W)/$(1)/$(DESIGN).odb: $(W)/$(1)/inputs.sha256
	@mkdir -p $(W)/$(1)
	$(if $(WIDE_PRE_$(1)),$$(WIDE_ENV) $$(PNR_CMD) $$(PNR_LOG) $(W)/$(1)/pre.log $(WIDE_PRE_$(1)) > /dev/null 2>&1 || \
	  { tail -30 $(W)/$(1)/pre.log; exit 1; })
	$$(WIDE_ENV) $$(WIDE_STAGE_ENV_$(1)) $$(PNR_CMD) $$(PNR_LOG) $(W)/$(1)/$(1).log $(2) > /dev/null 2>&1 || \
	  { tail -30 $(W)/$(1)/$(1).log; exit 1; }
endef

# Stages after placement, with timing reports at SS and FF, each corner in
# a session of its own
define wide_closure_stage
$(call wide_stage,$(1),$(2),$(3),$(4) $(BACKEND) flow/corner_timing.tcl)
	@for corner in ss ff; do \
	  $$(WIDE_ENV) TIMING_STAGE=$(1) TIMING_CORNER=$$$$corner $$(PNR_CMD) $$(PNR_LOG) $(W)/$(1)/timing_$$$$corner.log \
	    flow/corner_timing.tcl > /dev/null 2>&1 || { tail -30 $(W)/$(1)/timing_$$$$corner.log; exit 1; }; \
	  echo "wide $(1) at $$$$corner:"; cat $(W)/$(1)/timing_$$$$corner.rpt; \
	done
endef

# Island plan and decap regions, from the floorplan
wide-islands: $(WIDE_ISLANDS)

$(WIDE_ISLANDS): $(W)/floorplan/$(DESIGN).odb $(SPARES_ISLAND_PLAN) wide/with_regions.py wide/region_plan.py
	@mkdir -p $(@D)
	$(WIDE_REGION_RUN) $(SPARES_ISLAND_PLAN) --floorplan-def $(W)/floorplan/$(DESIGN).def --out $@ \
	  > $(@D)/island_plan.txt || { cat $(@D)/island_plan.txt; exit 1; }
	@cat $(@D)/island_plan.txt

$(W)/decap/regions.tsv: $(W)/floorplan/$(DESIGN).odb spares/decap_regions.py wide/with_regions.py wide/region_plan.py
	@mkdir -p $(@D)
	$(WIDE_REGION_RUN) spares/decap_regions.py --floorplan-def $(W)/floorplan/$(DESIGN).def --out $@

# Inputs of the release's layout
WIDE_LAYOUT_INPUTS := wide/config.mk wide/layout.mk wide/rtl.patch wide/floorplan.tcl wide/gates.tcl \
  wide/region_plan.py wide/with_regions.py wide/enable_paths.tcl wide/setup_eco.tcl wide/vt_recovery.tcl \
  wide/final.tcl status_fix/rtl.patch \
  $(WIDE_PDN_SCRIPT)

$(eval $(call wide_stage,floorplan,wide/floorplan.tcl,$(WIDE_SYNTH),$(COMPACT_PIN_TABLE)))
$(eval $(call wide_stage,pdn,$(WIDE_PDN_SCRIPT),$(W)/floorplan/$(DESIGN).odb,))
$(eval $(call wide_stage,scan,flow/scan.tcl,$(W)/pdn/$(DESIGN).odb,))
$(eval $(call wide_stage,spares,spares/spares.tcl,$(W)/scan/$(DESIGN).odb,$(WIDE_ISLANDS)))
$(eval $(call wide_stage,gates,wide/gates.tcl,$(W)/spares/$(DESIGN).odb,))
$(eval $(call wide_stage,global_place,gated/global_place.tcl,$(W)/gates/$(DESIGN).odb,spares/scan_stitch.tcl flow/scan_lib.tcl))
$(eval $(call wide_stage,place,flow/place.tcl,$(W)/global_place/$(DESIGN).odb,))
$(eval $(call wide_closure_stage,cts,fast/cts.tcl,$(W)/place/$(DESIGN).odb,flow/cts.tcl))
$(eval $(call wide_closure_stage,decap,spares/decap.tcl,$(W)/cts/$(DESIGN).odb,$(W)/decap/regions.tsv))
$(eval $(call wide_closure_stage,route,spares/route.tcl,$(W)/decap/$(DESIGN).odb,))
$(eval $(call wide_closure_stage,eco,flow/eco.tcl,$(W)/route/$(DESIGN).odb,))
$(eval $(call wide_closure_stage,trim,fast/trim.tcl,$(W)/eco/$(DESIGN).odb,fast/trim_hold.tcl))
$(eval $(call wide_closure_stage,setup_eco,wide/setup_eco.tcl,$(W)/trim/$(DESIGN).odb,))
$(eval $(call wide_closure_stage,vt_recovery,wide/vt_recovery.tcl,$(W)/setup_eco/$(DESIGN).odb,))
$(eval $(call wide_closure_stage,final,wide/final.tcl,$(W)/vt_recovery/$(DESIGN).odb,))

wide-floorplan: $(W)/floorplan/$(DESIGN).odb
wide-global-place: $(W)/global_place/$(DESIGN).odb
wide-place: $(W)/place/$(DESIGN).odb
wide-cts: $(W)/cts/$(DESIGN).odb
wide-decap: $(W)/decap/$(DESIGN).odb
wide-route: $(W)/route/$(DESIGN).odb
wide-final: $(W)/final/$(DESIGN).odb

# GDS, netlist and pictures
wide-gds: $(W)/final/$(DESIGN).gds

$(W)/final/$(DESIGN).gds: $(W)/final/$(DESIGN).odb flow/merge_gds.py
	MACROS="$(WIDE_MACROS)" $(GDS_CMD) flow/merge_gds.py $(W)/final/$(DESIGN).def $@ > $(W)/final/gds.log 2>&1 || \
	  { tail -20 $(W)/final/gds.log; exit 1; }

$(W)/final/$(DESIGN).v: $(W)/final/$(DESIGN).odb flow/write_netlist.tcl
	$(WIDE_ENV) NETLIST_STAGE=final $(PNR_CMD) $(PNR_LOG) $(W)/final/netlist.log \
	  flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(W)/final/netlist.log; exit 1; }

wide-picture: $(W)/place/placed.png $(W)/final/routed.png

$(W)/place/placed.png: $(W)/place/$(DESIGN).odb flow/picture.tcl
	MACROS="$(WIDE_MACROS)" PICTURE_DEF=$(W)/place/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(W)/place/picture.log flow/picture.tcl

$(W)/final/routed.png: $(W)/final/$(DESIGN).odb flow/routed_picture.tcl
	MACROS="$(WIDE_MACROS)" PICTURE_DEF=$(W)/final/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(W)/final/picture.log flow/routed_picture.tcl

wide: wide-design wide-gds wide-picture

# Worst paths by class at SS in mode func, on a stage's database
.PHONY: wide-paths
WIDE_PATH_STAGE ?= cts
wide-paths: $(W)/$(WIDE_PATH_STAGE)/$(DESIGN).odb fast/trial_paths.tcl
	@mkdir -p $(W)/paths
	@$(WIDE_ENV) TIMING_STAGE=$(WIDE_PATH_STAGE) TRIAL_REPORT=$(W)/paths/$(WIDE_PATH_STAGE).rpt \
	  $(PNR_CMD) $(PNR_LOG) $(W)/paths/$(WIDE_PATH_STAGE).log fast/trial_paths.tcl > /dev/null 2>&1 || \
	  { tail -20 $(W)/paths/$(WIDE_PATH_STAGE).log; exit 1; }
	@cat $(W)/paths/$(WIDE_PATH_STAGE).rpt

# DAC window, one corner a session, with release 2.0's window script
.PHONY: wide-window
WIDE_WINDOW_STAGES ?= cts final
wide-window: $(foreach stage,$(WIDE_WINDOW_STAGES),$(W)/window/$(stage)/window_ss.tsv)

$(W)/window/%/window_ss.tsv: $(W)/%/$(DESIGN).odb compact/window_timing.tcl
	@mkdir -p $(@D)
	@for corner in ss ff; do \
	  $(WIDE_ENV) TIMING_DB=$< TIMING_CORNER=$$corner TIMING_DIR=$(@D) \
	    TIMING_PARASITICS=$(if $(filter cts place decap,$*),placement,extract) \
	    $(PNR_CMD) $(PNR_LOG) $(@D)/timing_$$corner.log compact/window_timing.tcl > /dev/null 2>&1 || \
	    { tail -20 $(@D)/timing_$$corner.log; exit 1; }; \
	  echo "wide $* window timing at $$corner:"; cat $(@D)/timing_$$corner.rpt; \
	done

# Enable paths of the macro clock gates, on a stage's database
.PHONY: wide-enable-paths
WIDE_ENABLE_STAGE ?= place
wide-enable-paths: $(W)/$(WIDE_ENABLE_STAGE)/$(DESIGN).odb wide/enable_paths.tcl
	@mkdir -p $(W)/paths
	@$(WIDE_ENV) TIMING_STAGE=$(WIDE_ENABLE_STAGE) ENABLE_REPORT=$(W)/paths/enable_$(WIDE_ENABLE_STAGE).rpt \
	  $(PNR_CMD) $(PNR_LOG) $(W)/paths/enable_$(WIDE_ENABLE_STAGE).log wide/enable_paths.tcl > /dev/null 2>&1 || \
	  { tail -20 $(W)/paths/enable_$(WIDE_ENABLE_STAGE).log; exit 1; }
	@cat $(W)/paths/enable_$(WIDE_ENABLE_STAGE).rpt

# Small pictures of the release's layout, its congestion map and its
# floorplan, committed
.PHONY: wide-readme-picture wide-congestion-picture wide-floorplan-picture
wide-floorplan-picture: $(W)/final/$(DESIGN).def wide/floorplan_picture.py wide/region_plan.py
	@mkdir -p doc/images
	python3 wide/floorplan_picture.py --def $< --out doc/images/floorplan_3_0.png

wide-readme-picture: $(W)/final/$(DESIGN).odb flow/routed_picture.tcl
	@mkdir -p doc/images
	MACROS="$(WIDE_MACROS)" PICTURE_DEF=$(W)/final/$(DESIGN).def PICTURE_FILE=doc/images/layout_3_0.png \
	  PICTURE_RESOLUTION=0.4 $(VIEW_CMD) $(VIEW_LOG) $(W)/final/readme_picture.log flow/routed_picture.tcl

wide-congestion-picture: $(W)/final/$(DESIGN).odb checks/congestion_map.tcl checks/congestion_map.py
	@mkdir -p doc/images
	@$(MAKE) --no-print-directory congestion-map MACROS="$(WIDE_MACROS)" CONGESTION_DB=$(W)/final/$(DESIGN).odb \
	  CONGESTION_OUT=$(W)/congestion CONGESTION_PNG=doc/images/congestion_3_0.png

# Landing checks of the layout
# The flow through global placement with the floorplan checks and the
# spare check before the tree, the global-placement netlist's equivalence
# with the release's RTL, and the early sign-off.
.PHONY: wide-ci-check wide-ci-equiv wide-ci-early
WIDE_FLOORPLAN_CHECK_SETTINGS = BUILD_DIR=$(W) SYNTH_NETLIST=$(WIDE_SYNTH) MACROS="$(WIDE_MACROS)" \
  OWN_CHECK_OUT=$(WIDE_OWN_CHECK_OUT) CORE_UTILIZATION=$(COMPACT_UTILIZATION) FUNC_SDC=$(FAST_FUNC_SDC) \
  $(FAST_FLOORPLAN_ENV)

wide-ci-check: $(W)/global_place/$(DESIGN).odb
	@$(WIDE_ENV) CHECK_UTILIZATION_ABOVE=65 CHECK_DB=$< CHECK_REPORT=$(W)/global_place/check_placed.rpt \
	  $(PNR_CMD) $(PNR_LOG) $(W)/global_place/check_placed.log fast/check_placed.tcl > /dev/null; \
	  status=$$?; cat $(W)/global_place/check_placed.rpt; test $$status -eq 0
	@$(MAKE) --no-print-directory floorplan-check $(WIDE_FLOORPLAN_CHECK_SETTINGS) CHECK_DB=$<
	@mkdir -p $(WIDE_OWN_CHECK_OUT)/spares_placed
	@$(WIDE_ENV) CHECK_DB=$< SPARE_CHAINS=$(W)/global_place/scan_chains.tsv SPARE_CHECK_BEFORE_TREE=1 \
	  CHECK_SCRATCH=$(WIDE_OWN_CHECK_OUT)/spares_placed \
	  $(PNR_CMD) $(PNR_LOG) $(WIDE_OWN_CHECK_OUT)/spares_placed/spares.log wide/spare_check.tcl \
	  > $(WIDE_OWN_CHECK_OUT)/spares_placed/stdout.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(CHECK|fail:)' $(WIDE_OWN_CHECK_OUT)/spares_placed/stdout.txt; \
	  grep -q '^CHECK spares PASS' $(WIDE_OWN_CHECK_OUT)/spares_placed/stdout.txt && test $$status -eq 0

$(W)/global_place/$(DESIGN).v: $(W)/global_place/$(DESIGN).odb flow/write_netlist.tcl
	$(WIDE_ENV) NETLIST_STAGE=global_place $(PNR_CMD) $(PNR_LOG) $(W)/global_place/netlist.log \
	  flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(W)/global_place/netlist.log; exit 1; }

wide-ci-equiv: $(W)/global_place/$(DESIGN).v
	THREADS=$(THREADS) MACROS="$(WIDE_MACROS)" $(DESIGN_EQUIV_CMD) $(WIDE_SOURCE)/design.json $< \
	  $(W)/equiv_global_place $(W)/synth/stages

wide-ci-early: $(W)/global_place/$(DESIGN).odb $(WIDE_DESIGN)
	signoff run $(WIDE_CONFIG) --early $(W)/global_place/$(DESIGN).def --out build/signoff/wide_early
