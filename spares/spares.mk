# Release 2.2: spare cells and decap on the 1.25 GHz grade
# Release 2.1's function, constraints, outline, macro places, pins, fences
# and grid, laid out afresh with spare islands fixed before global placement
# and decap placed after the clock tree. Included by the top-level Makefile
# after release 2.1. It runs the 1.0, 2.0 and 2.1 stage scripts where they
# run unchanged, with its settings given in each session's environment.

include spares/config.mk

SPARES := medaka_pgc_spares
S := build/$(SPARES)
SPARES_SYNTH := $(S)/synth/$(DESIGN).v
SPARES_CONFIG := signoff/$(SPARES).toml
SPARES_DESIGN := $(S)/design.json
SPARES_ISLANDS := $(S)/spares/islands.tsv

# Settings of every session of the release
SPARES_ENV = $(FAST_ENV) BUILD_DIR=$(S) SYNTH_NETLIST=$(SPARES_SYNTH) SPARE_ISLANDS=$(SPARES_ISLANDS) \
  DECAP_RESERVE=$(SPARES_DECAP_RESERVE) DECAP_MIN_GAP=$(SPARES_DECAP_MIN_GAP) \
  DECAP_MACRO_CLEARANCE=$(SPARES_DECAP_MACRO_CLEARANCE) DECAP_REGIONS=$(S)/decap/regions.tsv
SPARES_COMMON := $(FAST_COMMON) spares/config.mk

.PHONY: spares-design spares-synth spares-floorplan spares-islands spares-global-place spares-place \
  spares-cts spares-decap spares-route spares-final spares spares-gds spares-picture

# Design file and bench of release 2.1, written into the release's folder
spares-design: $(SPARES_DESIGN)

$(SPARES_DESIGN): $(ECO_SRC)/design.json fast/design_file.py fast/bench.patch
	@mkdir -p $(@D)
	python3 fast/design_file.py --source $< --bench-patch fast/bench.patch --out $(@D)

# Synthesis of release 2.1, from the same inputs
spares-synth: $(SPARES_SYNTH)

$(S)/synth/inputs.sha256: $(ECO_SRC)/design.json $(FAST_MODE_SDC) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_RTL); echo '$(FAST_FUNC_SDC)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARES_SYNTH): $(S)/synth/inputs.sha256
	SYNTH_DIR=$(S)/synth RTL_FILES="$(ECO_RTL)" FUNC_SDC=$(FAST_FUNC_SDC) $(SYNTH_CMD) > $(S)/synth/synth.log 2>&1 || \
	  { tail -20 $(S)/synth/synth.log; exit 1; }

# Layout stages: stage, script, database before, other inputs
SPARES_PRE_trim := fast/trim_hold.tcl

define spares_stage
$(S)/$(1)/inputs.sha256: $(3) $(2) $(4) $(SPARES_COMMON) FORCE
	$$(call stamp,$$(SPARES_ENV))

$(S)/$(1)/$(DESIGN).odb: $(S)/$(1)/inputs.sha256
	@mkdir -p $(S)/$(1)
	$(if $(SPARES_PRE_$(1)),$$(SPARES_ENV) $$(PNR_CMD) $$(PNR_LOG) $(S)/$(1)/pre.log $(SPARES_PRE_$(1)) > /dev/null 2>&1 || \
	  { tail -30 $(S)/$(1)/pre.log; exit 1; })
	$$(SPARES_ENV) $$(PNR_CMD) $$(PNR_LOG) $(S)/$(1)/$(1).log $(2) > /dev/null 2>&1 || \
	  { tail -30 $(S)/$(1)/$(1).log; exit 1; }
endef

# Stages after placement, with timing reports at SS and FF, each corner in
# a session of its own
define spares_closure_stage
$(call spares_stage,$(1),$(2),$(3),$(4) $(BACKEND) flow/corner_timing.tcl)
	@for corner in ss ff; do \
	  $$(SPARES_ENV) TIMING_STAGE=$(1) TIMING_CORNER=$$$$corner $$(PNR_CMD) $$(PNR_LOG) $(S)/$(1)/timing_$$$$corner.log \
	    flow/corner_timing.tcl > /dev/null 2>&1 || { tail -30 $(S)/$(1)/timing_$$$$corner.log; exit 1; }; \
	  echo "spares $(1) at $$$$corner:"; cat $(S)/$(1)/timing_$$$$corner.rpt; \
	done
endef

# Island plan and decap regions, from the floorplan
spares-islands: $(SPARES_ISLANDS)

$(SPARES_ISLANDS): $(S)/floorplan/$(DESIGN).odb $(SPARES_ISLAND_PLAN) compact/region_plan.py
	@mkdir -p $(@D)
	python3 $(SPARES_ISLAND_PLAN) --floorplan-def $(S)/floorplan/$(DESIGN).def --out $@ > $(@D)/island_plan.txt || \
	  { cat $(@D)/island_plan.txt; exit 1; }
	@cat $(@D)/island_plan.txt

$(S)/decap/regions.tsv: $(S)/floorplan/$(DESIGN).odb spares/decap_regions.py compact/region_plan.py
	@mkdir -p $(@D)
	python3 spares/decap_regions.py --floorplan-def $(S)/floorplan/$(DESIGN).def --out $@

# Inputs of the release's layout, whose last commit the per-lane table names
SPARES_LAYOUT_INPUTS := spares/config.mk spares/island_plan.py spares/spares.tcl spares/global_place.tcl \
  spares/scan_stitch.tcl spares/decap.tcl spares/decap_regions.py spares/route.tcl

$(eval $(call spares_stage,floorplan,compact/floorplan.tcl,$(SPARES_SYNTH),$(COMPACT_PIN_TABLE)))
$(eval $(call spares_stage,pdn,$(FAST_PDN_SCRIPT),$(S)/floorplan/$(DESIGN).odb,))
$(eval $(call spares_stage,scan,flow/scan.tcl,$(S)/pdn/$(DESIGN).odb,))
$(eval $(call spares_stage,spares,spares/spares.tcl,$(S)/scan/$(DESIGN).odb,$(SPARES_ISLANDS)))
$(eval $(call spares_stage,global_place,spares/global_place.tcl,$(S)/spares/$(DESIGN).odb,spares/scan_stitch.tcl flow/scan_lib.tcl))
$(eval $(call spares_stage,place,flow/place.tcl,$(S)/global_place/$(DESIGN).odb,))
$(eval $(call spares_closure_stage,cts,fast/cts.tcl,$(S)/place/$(DESIGN).odb,flow/cts.tcl))
$(eval $(call spares_closure_stage,decap,spares/decap.tcl,$(S)/cts/$(DESIGN).odb,$(S)/decap/regions.tsv))
$(eval $(call spares_closure_stage,route,spares/route.tcl,$(S)/decap/$(DESIGN).odb,))
$(eval $(call spares_closure_stage,eco,flow/eco.tcl,$(S)/route/$(DESIGN).odb,))
$(eval $(call spares_closure_stage,trim,fast/trim.tcl,$(S)/eco/$(DESIGN).odb,fast/trim_hold.tcl))
$(eval $(call spares_closure_stage,final,fast/final.tcl,$(S)/trim/$(DESIGN).odb,))

spares-floorplan: $(S)/floorplan/$(DESIGN).odb
spares-global-place: $(S)/global_place/$(DESIGN).odb
spares-place: $(S)/place/$(DESIGN).odb
spares-cts: $(S)/cts/$(DESIGN).odb
spares-decap: $(S)/decap/$(DESIGN).odb
spares-route: $(S)/route/$(DESIGN).odb
spares-final: $(S)/final/$(DESIGN).odb

# GDS and pictures
spares-gds: $(S)/final/$(DESIGN).gds

$(S)/final/$(DESIGN).gds: $(S)/final/$(DESIGN).odb flow/merge_gds.py
	$(GDS_CMD) flow/merge_gds.py $(S)/final/$(DESIGN).def $@ > $(S)/final/gds.log 2>&1 || \
	  { tail -20 $(S)/final/gds.log; exit 1; }

spares-picture: $(S)/place/placed.png $(S)/final/routed.png

$(S)/place/placed.png: $(S)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(S)/place/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(S)/place/picture.log flow/picture.tcl

$(S)/final/routed.png: $(S)/final/$(DESIGN).odb flow/routed_picture.tcl
	PICTURE_DEF=$(S)/final/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(S)/final/picture.log flow/routed_picture.tcl

spares: spares-design spares-gds spares-picture

# Worst paths by class at SS in mode func, on a stage's database
.PHONY: spares-paths
SPARES_PATH_STAGE ?= cts
spares-paths: $(S)/$(SPARES_PATH_STAGE)/$(DESIGN).odb fast/trial_paths.tcl
	@mkdir -p $(S)/paths
	@$(SPARES_ENV) TIMING_STAGE=$(SPARES_PATH_STAGE) TRIAL_REPORT=$(S)/paths/$(SPARES_PATH_STAGE).rpt \
	  $(PNR_CMD) $(PNR_LOG) $(S)/paths/$(SPARES_PATH_STAGE).log fast/trial_paths.tcl > /dev/null 2>&1 || \
	  { tail -20 $(S)/paths/$(SPARES_PATH_STAGE).log; exit 1; }
	@cat $(S)/paths/$(SPARES_PATH_STAGE).rpt

# DAC window, one corner a session, with release 2.0's window script
.PHONY: spares-window
SPARES_WINDOW_STAGES ?= cts final
spares-window: $(foreach stage,$(SPARES_WINDOW_STAGES),$(S)/window/$(stage)/window_ss.tsv)

$(S)/window/%/window_ss.tsv: $(S)/%/$(DESIGN).odb compact/window_timing.tcl
	@mkdir -p $(@D)
	@for corner in ss ff; do \
	  $(SPARES_ENV) TIMING_DB=$< TIMING_CORNER=$$corner TIMING_DIR=$(@D) \
	    TIMING_PARASITICS=$(if $(filter cts place decap,$*),placement,extract) \
	    $(PNR_CMD) $(PNR_LOG) $(@D)/timing_$$corner.log compact/window_timing.tcl > /dev/null 2>&1 || \
	    { tail -20 $(@D)/timing_$$corner.log; exit 1; }; \
	  echo "spares $* window timing at $$corner:"; cat $(@D)/timing_$$corner.rpt; \
	done

# Decap capacitance, measured once in the circuit simulator from the kit's
# netlist and TT models; the deck and the table are committed
.PHONY: spares-decap-cap
spares-decap-cap:
	python3 spares/decap_cap.py --scratch $(S)/decap_cap --out-table spares/decap_cap.tsv --out-deck spares/decap_cap.sp

# Spare and decap checks
# The spare check reads the final database pin by pin against the island
# plan and the stitched chain list; the decap check reads the final layout
# with the measured capacitances and sign-off's power of the workload.
.PHONY: spares-spare-check spares-decap-check
SPARES_CHECK_STAGE ?= final
SPARE_CHECK_BEFORE_TREE ?= 0
SPARES_SIGNOFF_OUT := build/signoff/medaka_pgc-spares
SPARES_OWN_CHECK_OUT := build/owncheck_spares

spares-spare-check: $(S)/$(SPARES_CHECK_STAGE)/$(DESIGN).odb
	@mkdir -p $(SPARES_OWN_CHECK_OUT)/spares
	@$(SPARES_ENV) CHECK_DB=$< SPARE_CHAINS=$(S)/global_place/scan_chains.tsv \
	  SPARE_CHECK_BEFORE_TREE=$(SPARE_CHECK_BEFORE_TREE) CHECK_SCRATCH=$(SPARES_OWN_CHECK_OUT) \
	  $(PNR_CMD) $(PNR_LOG) $(SPARES_OWN_CHECK_OUT)/spares/spares.log spares/spare_check.tcl \
	  > $(SPARES_OWN_CHECK_OUT)/spares/stdout.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(CHECK|fail:|  )' $(SPARES_OWN_CHECK_OUT)/spares/stdout.txt; \
	  grep -q '^CHECK spares ' $(SPARES_OWN_CHECK_OUT)/spares/stdout.txt || \
	    echo "CHECK spares FAIL did not run (exit $$status, see $(SPARES_OWN_CHECK_OUT)/spares/spares.log)"; \
	  grep -q '^CHECK spares PASS' $(SPARES_OWN_CHECK_OUT)/spares/stdout.txt && test $$status -eq 0

spares-decap-check: $(S)/$(SPARES_CHECK_STAGE)/$(DESIGN).odb spares/decap_cap.tsv
	@mkdir -p $(SPARES_OWN_CHECK_OUT)/decap
	@python3 spares/decap_check.py --def $(S)/$(SPARES_CHECK_STAGE)/$(DESIGN).def \
	  --floorplan-def $(S)/floorplan/$(DESIGN).def --caps spares/decap_cap.tsv \
	  --power $(SPARES_SIGNOFF_OUT)/power/instances.tsv --vdd 0.7 --clock-ghz 1.25 \
	  --out $(SPARES_OWN_CHECK_OUT)/decap/decap.rpt

# Landing checks of the release
# Its flow through global placement with the floorplan checks and the
# spare check before the tree on that database, its netlist's equivalence
# with the patched RTL, the early sign-off and the lock, design and bench
# of its configuration.
.PHONY: spares-ci-check spares-ci-equiv spares-ci-early spares-bench spares-fences spares-floorplan-check

spares-ci-check: $(S)/global_place/$(DESIGN).odb
	@$(SPARES_ENV) CHECK_UTILIZATION_ABOVE=65 CHECK_DB=$< CHECK_REPORT=$(S)/global_place/check_placed.rpt \
	  $(PNR_CMD) $(PNR_LOG) $(S)/global_place/check_placed.log fast/check_placed.tcl > /dev/null; \
	  status=$$?; cat $(S)/global_place/check_placed.rpt; test $$status -eq 0
	@$(MAKE) --no-print-directory spares-floorplan-check CHECK_DB=$<
	@$(MAKE) --no-print-directory spares-spare-check SPARES_CHECK_STAGE=global_place SPARE_CHECK_BEFORE_TREE=1

spares-floorplan-check:
	@$(MAKE) --no-print-directory floorplan-check $(SPARES_CHECK_SETTINGS)

$(S)/global_place/$(DESIGN).v: $(S)/global_place/$(DESIGN).odb flow/write_netlist.tcl
	$(SPARES_ENV) NETLIST_STAGE=global_place $(PNR_CMD) $(PNR_LOG) $(S)/global_place/netlist.log \
	  flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(S)/global_place/netlist.log; exit 1; }

spares-ci-equiv: $(S)/global_place/$(DESIGN).v
	THREADS=$(THREADS) $(DESIGN_EQUIV_CMD) $(ECO_SRC)/design.json $< $(S)/equiv_global_place $(S)/synth/stages

spares-ci-early: $(S)/global_place/$(DESIGN).odb $(SPARES_DESIGN)
	signoff run $(SPARES_CONFIG) --early $(S)/global_place/$(DESIGN).def --out build/signoff/spares_early

spares-bench: $(SPARES_DESIGN)
	signoff run $(SPARES_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/spares_bench

# Fence structure against release 1.0's final layout
SPARES_FENCE_STAGE ?= final
spares-fences: $(S)/$(SPARES_FENCE_STAGE)/$(DESIGN).odb $(B)/final/$(DESIGN).odb
	@python3 checks/fence_structure.py $(B)/final/$(DESIGN).def $(S)/$(SPARES_FENCE_STAGE)/$(DESIGN).def

# Sign-off of the release
# The sign-off run of its configuration, then 2.1's own checks on its
# database, the duty cycle again in mode func_base, its per-lane table, the
# fence structure, and the spare and decap checks.
SPARES_RUN_NAME ?= release_2_2
SPARES_LANE_TABLE := doc/lane_offsets_2_2.rst
SPARES_LANE_INPUTS := $(FAST_LANE_INPUTS) $(SPARES_LAYOUT_INPUTS)
SPARES_CHECK_SETTINGS = BUILD_DIR=$(S) SIGNOFF_OUT=$(SPARES_SIGNOFF_OUT) OWN_CHECK_OUT=$(SPARES_OWN_CHECK_OUT) \
  SYNTH_NETLIST=$(SPARES_SYNTH) RUN_NAME=$(SPARES_RUN_NAME) LANE_TABLE=$(SPARES_LANE_TABLE) \
  LANE_INPUTS="$(SPARES_LANE_INPUTS)" CORE_UTILIZATION=$(COMPACT_UTILIZATION) FUNC_SDC=$(FAST_FUNC_SDC) \
  RESET_XCHECK_ARGS="--design $(SPARES_DESIGN) --bench $(ECO_SRC)/tb/reset_xcheck_tb.sv --netlist $(SPARES_SYNTH)" \
  SCAN_SHIFT_ARGS="--chains $(S)/global_place/scan_chains.tsv" CLOCK_SLEW_ARGS="--constraints fast" $(FAST_FLOORPLAN_ENV) \
  CHECK_BANK_READ_MW=3.125 CHECK_BANK_IDLE_MW=0.375 CHECK_TABLE_MW=1.875 CHECK_CELL_MW=31.25

.PHONY: spares-signoff spares-own-checks spares-lane-table spares-duty-base

spares-signoff: spares
	@status=0; \
	signoff run $(SPARES_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	exit $$status

spares-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(SPARES_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory spares-duty-base || status=1; \
	$(MAKE) --no-print-directory lane-table-check $(SPARES_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory spares-fences || status=1; \
	$(MAKE) --no-print-directory spares-spare-check || status=1; \
	$(MAKE) --no-print-directory spares-decap-check || status=1; \
	exit $$status

# Duty cycle of the forwarded clocks at 1,000 ps
spares-duty-base:
	@$(MAKE) --no-print-directory clock-duty $(SPARES_CHECK_SETTINGS) FUNC_SDC=fast/func_base.sdc \
	  OWN_CHECK_OUT=$(SPARES_OWN_CHECK_OUT)/func_base

spares-lane-table:
	$(MAKE) --no-print-directory lane-table $(SPARES_CHECK_SETTINGS)

# Small pictures of the release's layout, its spare islands and decap, and
# its congestion map, committed
.PHONY: spares-readme-picture spares-congestion-picture
spares-readme-picture: $(S)/final/$(DESIGN).odb flow/routed_picture.tcl spares/island_picture.py
	@mkdir -p doc/images
	PICTURE_DEF=$(S)/final/$(DESIGN).def PICTURE_FILE=doc/images/layout_2_2.png PICTURE_RESOLUTION=0.4 \
	  $(VIEW_CMD) $(VIEW_LOG) $(S)/final/readme_picture.log flow/routed_picture.tcl
	python3 spares/island_picture.py --def $(S)/final/$(DESIGN).def --out doc/images/islands_2_2.png \
	  --title "release 2.2 $(SPARES_RUN_NAME), final"

spares-congestion-picture: $(S)/final/$(DESIGN).odb checks/congestion_map.tcl checks/congestion_map.py
	@mkdir -p doc/images
	@$(MAKE) --no-print-directory congestion-map CONGESTION_DB=$(S)/final/$(DESIGN).odb \
	  CONGESTION_OUT=$(S)/congestion CONGESTION_PNG=doc/images/congestion_2_2.png

include spares/handoff.mk
