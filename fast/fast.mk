# Release 2.1: the 1.25 GHz grade of the compact derivative
# Release 2.0's function (the patched source copy of eco/eco.mk), outline,
# macro places, pins, fences and mesh, closed with core_clk, fwd_i and
# fwd_q at 800 ps. Included by the top-level Makefile after release 2.0;
# the earlier releases' stages, scripts and settings stay as they are. The
# grade's own constraints, settings and scripts are in fast/, and it runs
# the 1.0 and 2.0 stage scripts where they run unchanged, with its settings
# given in each session's environment.

include fast/config.mk

FAST := medaka_pgc_fast
F := build/$(FAST)
FAST_SYNTH := $(F)/synth/$(DESIGN).v
FAST_CONFIG := signoff/$(FAST).toml
FAST_DESIGN := $(F)/design.json

# Settings of every session of the grade
FAST_ENV = $(COMPACT_ENV) BUILD_DIR=$(F) SYNTH_NETLIST=$(FAST_SYNTH) FUNC_SDC=$(FAST_FUNC_SDC) \
  PLACE_DENSITY=$(FAST_PLACE_DENSITY) FAST_SCAN_ENABLE_BUFFER=$(FAST_SCAN_ENABLE_BUFFER)
FAST_COMMON := $(COMPACT_COMMON) fast/config.mk $(FAST_MODE_SDC)

.PHONY: fast-design fast-synth fast-floorplan fast-global-place fast-place fast-cts fast-route \
  fast-final fast fast-gds fast-picture

# Design file of the grade: the patched one with core_clk at 0.8 ns, and
# its bench with the grade's patch
fast-design: $(FAST_DESIGN)

$(FAST_DESIGN): $(ECO_SRC)/design.json fast/design_file.py fast/bench.patch
	@mkdir -p $(@D)
	python3 fast/design_file.py --source $< --bench-patch fast/bench.patch --out $(@D)

# Synthesis of the patched source copy for 800 ps, with the 1.0 script
fast-synth: $(FAST_SYNTH)

$(F)/synth/inputs.sha256: $(ECO_SRC)/design.json $(FAST_MODE_SDC) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_RTL); echo '$(FAST_FUNC_SDC)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_SYNTH): $(F)/synth/inputs.sha256
	SYNTH_DIR=$(F)/synth RTL_FILES="$(ECO_RTL)" FUNC_SDC=$(FAST_FUNC_SDC) $(SYNTH_CMD) > $(F)/synth/synth.log 2>&1 || \
	  { tail -20 $(F)/synth/synth.log; exit 1; }

# Layout stages: stage, script, database before, other inputs
# A stage whose script needs a session of its own first names that script
# in FAST_PRE_<stage>.
FAST_PRE_trim := fast/trim_hold.tcl

define fast_stage
$(F)/$(1)/inputs.sha256: $(3) $(2) $(4) $(FAST_COMMON) FORCE
	$$(call stamp,$$(FAST_ENV))

$(F)/$(1)/$(DESIGN).odb: $(F)/$(1)/inputs.sha256
	@mkdir -p $(F)/$(1)
	$(if $(FAST_PRE_$(1)),$$(FAST_ENV) $$(PNR_CMD) $$(PNR_LOG) $(F)/$(1)/pre.log $(FAST_PRE_$(1)) > /dev/null 2>&1 || \
	  { tail -30 $(F)/$(1)/pre.log; exit 1; })
	$$(FAST_ENV) $$(PNR_CMD) $$(PNR_LOG) $(F)/$(1)/$(1).log $(2) > /dev/null 2>&1 || \
	  { tail -30 $(F)/$(1)/$(1).log; exit 1; }
endef

# Stages after placement, with timing reports at SS and FF, each corner in
# a session of its own
define fast_closure_stage
$(call fast_stage,$(1),$(2),$(3),$(4) $(BACKEND) flow/corner_timing.tcl)
	@for corner in ss ff; do \
	  $$(FAST_ENV) TIMING_STAGE=$(1) TIMING_CORNER=$$$$corner $$(PNR_CMD) $$(PNR_LOG) $(F)/$(1)/timing_$$$$corner.log \
	    flow/corner_timing.tcl > /dev/null 2>&1 || { tail -30 $(F)/$(1)/timing_$$$$corner.log; exit 1; }; \
	  echo "fast $(1) at $$$$corner:"; cat $(F)/$(1)/timing_$$$$corner.rpt; \
	done
endef

FAST_PDN_SCRIPT := fast/pdn.tcl

# Inputs of the grade's layout, whose last commit the per-lane table names
FAST_LAYOUT_INPUTS := fast/config.mk $(FAST_MODE_SDC) fast/cts.tcl $(FAST_PDN_SCRIPT) fast/trim_hold.tcl fast/trim.tcl fast/final.tcl

$(eval $(call fast_stage,floorplan,compact/floorplan.tcl,$(FAST_SYNTH),$(COMPACT_PIN_TABLE)))
$(eval $(call fast_stage,pdn,$(FAST_PDN_SCRIPT),$(F)/floorplan/$(DESIGN).odb,))
$(eval $(call fast_stage,scan,flow/scan.tcl,$(F)/pdn/$(DESIGN).odb,))
$(eval $(call fast_stage,global_place,flow/global_place.tcl,$(F)/scan/$(DESIGN).odb,flow/scan_stitch.tcl flow/scan_lib.tcl))
$(eval $(call fast_stage,place,flow/place.tcl,$(F)/global_place/$(DESIGN).odb,))
$(eval $(call fast_closure_stage,cts,fast/cts.tcl,$(F)/place/$(DESIGN).odb,flow/cts.tcl))
$(eval $(call fast_closure_stage,route,flow/route.tcl,$(F)/cts/$(DESIGN).odb,))
$(eval $(call fast_closure_stage,eco,flow/eco.tcl,$(F)/route/$(DESIGN).odb,))
$(eval $(call fast_closure_stage,trim,fast/trim.tcl,$(F)/eco/$(DESIGN).odb,fast/trim_hold.tcl))
$(eval $(call fast_closure_stage,final,fast/final.tcl,$(F)/trim/$(DESIGN).odb,))

fast-floorplan: $(F)/floorplan/$(DESIGN).odb
fast-global-place: $(F)/global_place/$(DESIGN).odb
fast-place: $(F)/place/$(DESIGN).odb
fast-cts: $(F)/cts/$(DESIGN).odb
fast-route: $(F)/route/$(DESIGN).odb
fast-final: $(F)/final/$(DESIGN).odb

# GDS and pictures
fast-gds: $(F)/final/$(DESIGN).gds

$(F)/final/$(DESIGN).gds: $(F)/final/$(DESIGN).odb flow/merge_gds.py
	$(GDS_CMD) flow/merge_gds.py $(F)/final/$(DESIGN).def $@ > $(F)/final/gds.log 2>&1 || \
	  { tail -20 $(F)/final/gds.log; exit 1; }

fast-picture: $(F)/place/placed.png $(F)/final/routed.png

$(F)/place/placed.png: $(F)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(F)/place/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(F)/place/picture.log flow/picture.tcl

$(F)/final/routed.png: $(F)/final/$(DESIGN).odb flow/routed_picture.tcl
	PICTURE_DEF=$(F)/final/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(F)/final/picture.log flow/routed_picture.tcl

fast: fast-design fast-gds fast-picture

# Worst paths by class at SS in mode func, on a stage's database
.PHONY: fast-paths
FAST_PATH_STAGE ?= cts
fast-paths: $(F)/$(FAST_PATH_STAGE)/$(DESIGN).odb fast/trial_paths.tcl
	@mkdir -p $(F)/paths
	@$(FAST_ENV) TIMING_STAGE=$(FAST_PATH_STAGE) TRIAL_REPORT=$(F)/paths/$(FAST_PATH_STAGE).rpt \
	  $(PNR_CMD) $(PNR_LOG) $(F)/paths/$(FAST_PATH_STAGE).log fast/trial_paths.tcl > /dev/null 2>&1 || \
	  { tail -20 $(F)/paths/$(FAST_PATH_STAGE).log; exit 1; }
	@cat $(F)/paths/$(FAST_PATH_STAGE).rpt

include fast/handoff.mk

# Planned and placed cell area per region
# The plan takes the units' areas from the grade's own global placement.
.PHONY: fast-regions
FAST_REGION_STAGE ?= global_place
fast-regions: $(F)/global_place/$(DESIGN).odb $(F)/floorplan/$(DESIGN).odb fast/region_plan.py compact/region_plan.py
	@mkdir -p $(F)/regions
	python3 fast/region_plan.py --unit-def $(F)/global_place/$(DESIGN).def --floorplan-def $(F)/floorplan/$(DESIGN).def \
	  --placed-def $(F)/$(FAST_REGION_STAGE)/$(DESIGN).def --out $(F)/regions/$(FAST_REGION_STAGE).txt

# DAC window of the grade, one corner a session, with release 2.0's window
# script: at the clock tree stage from placement parasitics, and on routed
# databases from an extracted SPEF
.PHONY: fast-window
FAST_WINDOW_STAGES ?= cts final
fast-window: $(foreach stage,$(FAST_WINDOW_STAGES),$(F)/window/$(stage)/window_ss.tsv)

$(F)/window/%/window_ss.tsv: $(F)/%/$(DESIGN).odb compact/window_timing.tcl
	@mkdir -p $(@D)
	@for corner in ss ff; do \
	  $(FAST_ENV) TIMING_DB=$< TIMING_CORNER=$$corner TIMING_DIR=$(@D) \
	    TIMING_PARASITICS=$(if $(filter cts place,$*),placement,extract) \
	    $(PNR_CMD) $(PNR_LOG) $(@D)/timing_$$corner.log compact/window_timing.tcl > /dev/null 2>&1 || \
	    { tail -20 $(@D)/timing_$$corner.log; exit 1; }; \
	  echo "fast $* window timing at $$corner:"; cat $(@D)/timing_$$corner.rpt; \
	done

# Landing checks of the grade
# Its flow through global placement with the floorplan checks of that
# database, its netlist's equivalence with the patched RTL, the early
# sign-off and the lock, design and bench of its configuration.
.PHONY: fast-ci-check fast-ci-equiv fast-ci-early fast-bench fast-fences fast-floorplan-check
FAST_FLOORPLAN_ENV = $(COMPACT_FLOORPLAN_ENV) CHECK_UTILIZATION_ABOVE=65

fast-ci-check: $(F)/global_place/$(DESIGN).odb
	@$(FAST_ENV) CHECK_UTILIZATION_ABOVE=65 CHECK_DB=$< CHECK_REPORT=$(F)/global_place/check_placed.rpt \
	  $(PNR_CMD) $(PNR_LOG) $(F)/global_place/check_placed.log fast/check_placed.tcl > /dev/null; \
	  status=$$?; cat $(F)/global_place/check_placed.rpt; test $$status -eq 0
	@$(MAKE) --no-print-directory fast-floorplan-check CHECK_DB=$<

fast-floorplan-check:
	@$(MAKE) --no-print-directory floorplan-check $(FAST_CHECK_SETTINGS)

$(F)/global_place/$(DESIGN).v: $(F)/global_place/$(DESIGN).odb flow/write_netlist.tcl
	$(FAST_ENV) NETLIST_STAGE=global_place $(PNR_CMD) $(PNR_LOG) $(F)/global_place/netlist.log \
	  flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(F)/global_place/netlist.log; exit 1; }

fast-ci-equiv: $(F)/global_place/$(DESIGN).v
	THREADS=$(THREADS) $(DESIGN_EQUIV_CMD) $(ECO_SRC)/design.json $< $(F)/equiv_global_place $(F)/synth/stages

fast-ci-early: $(F)/global_place/$(DESIGN).odb $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) --early $(F)/global_place/$(DESIGN).def --out build/signoff/fast_early

fast-bench: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/fast_bench

# Fence structure against release 1.0's final layout
FAST_FENCE_STAGE ?= final
fast-fences: $(F)/$(FAST_FENCE_STAGE)/$(DESIGN).odb $(B)/final/$(DESIGN).odb
	@python3 checks/fence_structure.py $(B)/final/$(DESIGN).def $(F)/$(FAST_FENCE_STAGE)/$(DESIGN).def

# Sign-off of the grade
# The sign-off run of its configuration, then the own checks on its
# database with its design file and constraints, the duty cycle again in
# mode func_base, the stated IR case at 1.25 GHz, its per-lane table and the
# fence structure.
FAST_SIGNOFF_OUT := build/signoff/medaka_pgc-fast
FAST_OWN_CHECK_OUT := build/owncheck_fast
FAST_RUN_NAME ?= release_2_1
FAST_LANE_TABLE := doc/lane_offsets_2_1.rst
FAST_LANE_INPUTS := rtl constraints flow design.json tools/synth.tcl tools/tools.mk tools/gds.mk eco/rtl.patch \
  compact/config.mk compact/floorplan.tcl compact/pins.tsv $(FAST_LAYOUT_INPUTS)
FAST_CHECK_SETTINGS = BUILD_DIR=$(F) SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) OWN_CHECK_OUT=$(FAST_OWN_CHECK_OUT) \
  SYNTH_NETLIST=$(FAST_SYNTH) RUN_NAME=$(FAST_RUN_NAME) LANE_TABLE=$(FAST_LANE_TABLE) \
  LANE_INPUTS="$(FAST_LANE_INPUTS)" CORE_UTILIZATION=$(COMPACT_UTILIZATION) FUNC_SDC=$(FAST_FUNC_SDC) \
  RESET_XCHECK_ARGS="--design $(FAST_DESIGN) --bench $(ECO_SRC)/tb/reset_xcheck_tb.sv --netlist $(FAST_SYNTH)" \
  SCAN_SHIFT_ARGS="--chains $(F)/global_place/scan_chains.tsv" CLOCK_SLEW_ARGS="--constraints fast" $(FAST_FLOORPLAN_ENV) \
  CHECK_BANK_READ_MW=3.125 CHECK_BANK_IDLE_MW=0.375 CHECK_TABLE_MW=1.875 CHECK_CELL_MW=31.25

.PHONY: fast-signoff fast-own-checks fast-lane-table fast-duty-base

fast-signoff: fast
	@status=0; \
	signoff run $(FAST_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory fast-own-checks || status=1; \
	exit $$status

fast-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(FAST_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory fast-duty-base || status=1; \
	$(MAKE) --no-print-directory lane-table-check $(FAST_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory fast-fences || status=1; \
	exit $$status

# Duty cycle of the forwarded clocks at release 2.0's 1,000 ps
fast-duty-base:
	@$(MAKE) --no-print-directory clock-duty $(FAST_CHECK_SETTINGS) FUNC_SDC=fast/func_base.sdc \
	  OWN_CHECK_OUT=$(FAST_OWN_CHECK_OUT)/func_base

fast-lane-table:
	$(MAKE) --no-print-directory lane-table $(FAST_CHECK_SETTINGS)

# Small pictures of the grade's layout and the congestion maps of releases
# 2.0 and 2.1, committed
.PHONY: fast-readme-picture congestion-pictures
fast-readme-picture: $(F)/place/$(DESIGN).odb $(F)/final/$(DESIGN).odb flow/picture.tcl flow/routed_picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(F)/place/$(DESIGN).def PICTURE_FILE=doc/images/placed_2_1.png PICTURE_RESOLUTION=0.2 \
	  $(VIEW_CMD) $(VIEW_LOG) $(F)/place/readme_picture.log flow/picture.tcl
	PICTURE_DEF=$(F)/final/$(DESIGN).def PICTURE_FILE=doc/images/layout_2_1.png PICTURE_RESOLUTION=0.4 \
	  $(VIEW_CMD) $(VIEW_LOG) $(F)/final/readme_picture.log flow/routed_picture.tcl

congestion-pictures: $(C)/final/$(DESIGN).odb $(F)/final/$(DESIGN).odb checks/congestion_map.tcl checks/congestion_map.py
	@mkdir -p doc/images
	@$(MAKE) --no-print-directory congestion-map CONGESTION_DB=$(C)/final/$(DESIGN).odb \
	  CONGESTION_OUT=$(C)/congestion CONGESTION_PNG=doc/images/congestion_2_0.png
	@$(MAKE) --no-print-directory congestion-map CONGESTION_DB=$(F)/final/$(DESIGN).odb \
	  CONGESTION_OUT=$(F)/congestion CONGESTION_PNG=doc/images/congestion_2_1.png
