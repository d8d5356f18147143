# Medaka-PGC build

DESIGN := medaka_pgc
B := build/$(DESIGN)
export BUILD_DIR := $(B)

# Thread count of synthesis and layout, pinned for repeatable results
export THREADS ?= 8

include flow/config.mk
include tools/tools.mk
include checks/checks.mk
include checks/congestion.mk
include tests/depth.mk
include tools/eqcheck/eqcheck.mk

export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FUNC_SDC ?= constraints/func.sdc
export SYNTH_DIR := $(B)/synth
SYNTH_OUT := $(B)/synth/$(DESIGN).v
export SYNTH_NETLIST := $(SYNTH_OUT)

CONSTRAINTS := $(FUNC_SDC) $(wildcard constraints/common.sdc)
FLOW_COMMON := flow/common.tcl flow/config.mk tools/tools.mk

.PHONY: all synth floorplan pdn scan global-place place ci-flow check-placed picture FORCE
.DELETE_ON_ERROR:

all: layout picture eco compact fast spares metal gated

# Content stamps
# A stage depends on the hash of its inputs, and the hash file is rewritten
# only when that content changes, so a touched but unchanged file reruns
# nothing. Settings given on make's command line count as inputs too.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAGE_SETTINGS = $(FUNC_SDC) $(CORE_WIDTH) $(CORE_HEIGHT)

# Synthesis
synth: $(SYNTH_OUT)

$(B)/synth/inputs.sha256: design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	$(call stamp,$(STAGE_SETTINGS))

$(SYNTH_OUT): $(B)/synth/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -A3 "FLOW-040" $(SYNTH_DIR)/synth.log | head -4 || true

# Layout stages
# Each stage reads the database of the one before and writes its own
# database and DEF under $(B)/<stage>/.
define layout_stage
$(B)/$(1)/inputs.sha256: $(2) flow/$(1).tcl $(3) $(CONSTRAINTS) $(FLOW_COMMON) FORCE
	$$(call stamp,$$(STAGE_SETTINGS))

$(B)/$(1)/$(DESIGN).odb: $(B)/$(1)/inputs.sha256
	@mkdir -p $(B)/$(1)
	$$(PNR_CMD) $$(PNR_LOG) $(B)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || \
	  { tail -30 $(B)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_OUT),))
$(eval $(call layout_stage,pdn,$(B)/floorplan/$(DESIGN).odb,))
$(eval $(call layout_stage,scan,$(B)/pdn/$(DESIGN).odb,))
$(eval $(call layout_stage,global_place,$(B)/scan/$(DESIGN).odb,flow/scan_stitch.tcl flow/scan_lib.tcl))
$(eval $(call layout_stage,place,$(B)/global_place/$(DESIGN).odb,))

floorplan: $(B)/floorplan/$(DESIGN).odb
pdn: $(B)/pdn/$(DESIGN).odb
scan: $(B)/scan/$(DESIGN).odb
global-place: $(B)/global_place/$(DESIGN).odb
place: $(B)/place/$(DESIGN).odb

# Floorplan and scan check
# The CI flow stops after global placement and holds that database to the
# floorplan, constraint and scan targets.
CHECK_STAGE ?= global_place
CHECK_DB ?= $(B)/$(CHECK_STAGE)/$(DESIGN).odb
CHECK_OUT = $(dir $(CHECK_DB))check_placed

check-placed: $(CHECK_DB)
	@CHECK_DB=$< CHECK_REPORT=$(CHECK_OUT).rpt \
	  $(PNR_CMD) $(PNR_LOG) $(CHECK_OUT).log flow/check_placed.tcl > /dev/null; \
	  status=$$?; cat $(CHECK_OUT).rpt; exit $$status

ci-flow: check-placed

# Picture of the placed layout
picture: $(B)/place/placed.png

$(B)/place/placed.png: $(B)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(B)/place/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(B)/place/picture.log flow/picture.tcl

FORCE:

# Clock tree, routing, ECO and fill
# These stages also write timing reports of their database at SS and FF,
# each from a session of one corner.
include flow/backend.mk
include tools/gds.mk
BACKEND := flow/corners.tcl flow/backend.mk

define closure_stage
$(B)/$(1)/inputs.sha256: $(2) flow/$(1).tcl $(BACKEND) $(CONSTRAINTS) $(FLOW_COMMON) flow/corner_timing.tcl FORCE
	$$(call stamp,$$(STAGE_SETTINGS))

$(B)/$(1)/$(DESIGN).odb: $(B)/$(1)/inputs.sha256
	@mkdir -p $(B)/$(1)
	$$(PNR_CMD) $$(PNR_LOG) $(B)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || \
	  { tail -30 $(B)/$(1)/$(1).log; exit 1; }
	@for corner in ss ff; do \
	  TIMING_STAGE=$(1) TIMING_CORNER=$$$$corner $$(PNR_CMD) $$(PNR_LOG) $(B)/$(1)/timing_$$$$corner.log \
	    flow/corner_timing.tcl > /dev/null 2>&1 || { tail -30 $(B)/$(1)/timing_$$$$corner.log; exit 1; }; \
	  echo "$(1) at $$$$corner:"; cat $(B)/$(1)/timing_$$$$corner.rpt; \
	done
endef

$(eval $(call closure_stage,cts,$(B)/place/$(DESIGN).odb))
$(eval $(call closure_stage,route,$(B)/cts/$(DESIGN).odb))
$(eval $(call closure_stage,eco,$(B)/route/$(DESIGN).odb))
$(eval $(call closure_stage,final,$(B)/eco/$(DESIGN).odb))

.PHONY: cts route eco final gds layout routed-picture readme-picture
cts: $(B)/cts/$(DESIGN).odb
route: $(B)/route/$(DESIGN).odb
eco: $(B)/eco/$(DESIGN).odb
final: $(B)/final/$(DESIGN).odb

# GDS
# Cell layouts from the kit's GDS, SRAMs as their LEF views, which is how
# the kit ships them.
gds: $(B)/final/$(DESIGN).gds

$(B)/final/$(DESIGN).gds: $(B)/final/$(DESIGN).odb flow/merge_gds.py
	$(GDS_CMD) flow/merge_gds.py $(B)/final/$(DESIGN).def $@ > $(B)/final/gds.log 2>&1 || \
	  { tail -20 $(B)/final/gds.log; exit 1; }

layout: gds routed-picture

include flow/handoff.mk
include eco/eco.mk
include compact/compact.mk
include fast/fast.mk
include spares/spares.mk
include metal_eco/metal.mk
include gated/gated.mk
include status_fix/status.mk
include wide/wide.mk
include playing/playing.mk


# Small pictures of the placed and routed layout, committed
readme-picture: $(B)/place/$(DESIGN).odb $(B)/final/$(DESIGN).odb flow/picture.tcl flow/routed_picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(B)/place/$(DESIGN).def PICTURE_FILE=doc/images/placed.png PICTURE_RESOLUTION=0.2 \
	  $(VIEW_CMD) $(VIEW_LOG) $(B)/place/readme_picture.log flow/picture.tcl
	PICTURE_DEF=$(B)/final/$(DESIGN).def PICTURE_FILE=doc/images/layout.png PICTURE_RESOLUTION=0.4 \
	  $(VIEW_CMD) $(VIEW_LOG) $(B)/final/readme_picture.log flow/routed_picture.tcl

# Picture of the routed layout
routed-picture: $(B)/final/routed.png

$(B)/final/routed.png: $(B)/final/$(DESIGN).odb flow/routed_picture.tcl
	PICTURE_DEF=$(B)/final/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(B)/final/picture.log flow/routed_picture.tcl

# Lane model
# Candidate DAC lane chains in the static timer, at SS, TT and FF. The
# calibrate set sets the model against the sign-off figures of two layouts.
LANE_MODEL_SET ?= calibrate
.PHONY: lane-model
lane-model:
	python3 flow/lane_model.py --timer "$(TIMER_CMD)" --set $(LANE_MODEL_SET) --out build/lane_model/$(LANE_MODEL_SET)

# Landing checks
# .ci/run calls these in order. The bench runs with mutants, and the flow
# stops after global placement, whose netlist is proved equal to the RTL.
.PHONY: model-test cases bench ci-bench ci-check ci-equiv ci-early
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_bench

ci-check: check-placed

$(B)/global_place/$(DESIGN).v: $(B)/global_place/$(DESIGN).odb flow/write_netlist.tcl
	NETLIST_STAGE=global_place $(PNR_CMD) $(PNR_LOG) $(B)/global_place/netlist.log flow/write_netlist.tcl > /dev/null 2>&1 || \
	  { tail -20 $(B)/global_place/netlist.log; exit 1; }

ci-equiv: $(B)/global_place/$(DESIGN).v
	$(MAKE) equiv EQUIV_NETLIST=$(B)/global_place/$(DESIGN).v EQUIV_DIR=$(B)/equiv_global_place

ci-early: $(B)/global_place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/global_place/$(DESIGN).def --out build/signoff/early

# Sign-off
# The whole sign-off run of each release on its final layout, then the
# project's own checks of what the command does not measure, then the
# committed per-lane table against the one just built. Release 1.0 is the
# layout that the flow builds, release 1.1 the ECO on it (eco/eco.mk),
# release 2.0 the compact derivative (compact/compact.mk), release 2.1
# its 1.25 GHz grade (fast/fast.mk), release 2.2 that grade with spare
# cells and decap (spares/spares.mk), release 2.3 the late mute as a
# metal-only ECO on 2.2 (metal_eco/metal.mk), release 2.4 the gated
# macro clocks (gated/gated.mk) and release 3.0 the eight envelope banks
# (wide/wide.mk). Releases 1.0.1 to 2.4.1 are the STATUS fix on each of
# 1.0 to 2.4 (status_fix/status.mk), and 3.0 carries it in its source.
#
# make signoff builds every layout first and signs off the releases that
# are current: 1.0.1 to 2.4.1 and 3.0. make signoff-superseded signs off
# 1.0 to 2.4, which the fix replaces, and 3.0. The sign-off runs go in two
# lanes side by side, each run at the pinned thread count and the newest
# release first, and the own checks of each release follow its run one
# release at a time, beside the lanes. Each target's lines are printed
# together when it ends, and a failed run or check is listed at the end.
.PHONY: signoff signoff-superseded signoff-1-0 signoff-1-0-checks lane-table lane-table-check
RUN_NAME ?= release_1_0
export RUN_NAME
LANE_TABLE ?= doc/lane_offsets.rst
SIGNOFF_FAILED := build/signoff/failed.txt
SIGNOFF_LAYOUTS := layout picture eco compact fast spares metal gated wide status

signoff: $(SIGNOFF_LAYOUTS)
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-checks-status-2_3
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(cat $(SIGNOFF_FAILED) | tr '\n' ' ')"; exit 1; fi

signoff-superseded: $(SIGNOFF_LAYOUTS)
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-checks-metal
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff-superseded: failed: $$(cat $(SIGNOFF_FAILED) | tr '\n' ' ')"; exit 1; fi

signoff-1-0:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-1-0-checks || status=1; \
	exit $$status

signoff-1-0-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory lane-table-check || status=1; \
	exit $$status

# One release in the lanes: KEY, configuration, own-check target, the run
# before it in its lane and the checks before its own. SIGNOFF_ARGS passes
# more options to every run, such as --release.
SIGNOFF_ARGS ?=
define signoff_release
.PHONY: signoff-run-$(1) signoff-checks-$(1)
signoff-run-$(1): $(4)
	@signoff run $(2) -j $$(THREADS) $$(SIGNOFF_ARGS) || echo "$(1) sign-off" >> $$(SIGNOFF_FAILED)

signoff-checks-$(1): signoff-run-$(1) $(5)
	@$$(MAKE) --no-print-directory $(3) || echo "$(1) own checks" >> $$(SIGNOFF_FAILED)
endef

# Lanes of make signoff-superseded
# A: 2.4, 1.1, 2.1, 2.3. B: 3.0, 1.0, 2.0, 2.2. Checks: 2.4, 3.0, 1.0, 1.1, 2.0, 2.1, 2.2, 2.3.
$(eval $(call signoff_release,gated,$(GATED_CONFIG),gated-own-checks,,))
$(eval $(call signoff_release,wide,$(WIDE_CONFIG),wide-own-checks,,signoff-checks-gated))
$(eval $(call signoff_release,1-0,$(SIGNOFF_CONFIG),signoff-1-0-checks,signoff-run-wide,signoff-checks-wide))
$(eval $(call signoff_release,eco,$(ECO_CONFIG),eco-own-checks,signoff-run-gated,signoff-checks-1-0))
$(eval $(call signoff_release,compact,$(COMPACT_CONFIG),compact-own-checks,signoff-run-1-0,signoff-checks-eco))
$(eval $(call signoff_release,fast,$(FAST_CONFIG),fast-own-checks,signoff-run-eco,signoff-checks-compact))
$(eval $(call signoff_release,spares,$(SPARES_CONFIG),spares-own-checks,signoff-run-compact,signoff-checks-fast))
$(eval $(call signoff_release,metal,$(METAL_CONFIG),metal-own-checks,signoff-run-fast,signoff-checks-spares))

# Lanes of make signoff
# A: 3.0, 1.1.1, 2.1.1, 2.3.1. B: 2.4.1, 1.0.1, 2.0.1, 2.2.1. Checks: 3.0, 2.4.1, 1.1.1, 1.0.1, 2.1.1,
# 2.0.1, 2.2.1, 2.3.1.
$(eval $(call signoff_release,wide-current,$(WIDE_CONFIG),wide-own-checks,,))
$(eval $(call signoff_release,status-2_4,$(2_4_CONFIG),status-2_4-own-checks,,signoff-checks-wide-current))
$(eval $(call signoff_release,status-1_1,$(1_1_CONFIG),status-1_1-own-checks,signoff-run-wide-current,signoff-checks-status-2_4))
$(eval $(call signoff_release,status-1_0,$(1_0_CONFIG),status-1_0-own-checks,signoff-run-status-2_4,signoff-checks-status-1_1))
$(eval $(call signoff_release,status-2_1,$(2_1_CONFIG),status-2_1-own-checks,signoff-run-status-1_1,signoff-checks-status-1_0))
$(eval $(call signoff_release,status-2_0,$(2_0_CONFIG),status-2_0-own-checks,signoff-run-status-1_0,signoff-checks-status-2_1))
$(eval $(call signoff_release,status-2_3,$(2_3_CONFIG),status-2_3-own-checks,signoff-run-status-2_1,signoff-checks-status-2_2))
$(eval $(call signoff_release,status-2_2,$(2_2_CONFIG),status-2_2-own-checks,signoff-run-status-2_0,signoff-checks-status-2_0))

# Per-lane offset table, committed as a generated document
lane-table: lane-offsets
	cp $(OWN_CHECK_OUT)/lane_offsets/lane_offsets.rst $(LANE_TABLE)

lane-table-check:
	@if cmp -s $(LANE_TABLE) $(OWN_CHECK_OUT)/lane_offsets/lane_offsets.rst; then \
	  echo "CHECK lane_table PASS $(LANE_TABLE) equals the table just built"; \
	else \
	  diff $(LANE_TABLE) $(OWN_CHECK_OUT)/lane_offsets/lane_offsets.rst | head -20; \
	  echo "CHECK lane_table FAIL $(LANE_TABLE) differs from the table just built (make lane-table)"; exit 1; \
	fi
