# Release 1.1: the channel mute as a functional ECO on the release 1.0 database
# Included by the top-level Makefile after the 1.0 stages, none of which it
# changes.

ECO := medaka_pgc_mute
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/xcheck.patch
ECO_CONFIG := signoff/$(ECO).toml

.PHONY: eco-source

# Patched sources
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.sha256: eco/prepare_source.py $(ECO_PATCHES) design.json $(RTL_FILES) \
  $(wildcard tb/*.sv) $(wildcard tests/cases/*) $(wildcard model/*.py) FORCE
	$(call stamp,)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.sha256
	python3 eco/prepare_source.py --out $(ECO_SRC) $(ECO_PATCHES)

# Synthesis of the patched RTL, with the 1.0 script and settings
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN).v
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-synth eco-cones eco-layout eco-gds eco

eco-synth: $(ECO_SYNTH)

$(ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/design.json $(CONSTRAINTS) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_RTL); echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH): $(ECO_DIR)/synth/inputs.sha256
	SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)" $(SYNTH_CMD) > $(ECO_DIR)/synth/synth.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

# Changed registers and their cones
# The estimates of cells added and removed are written here, before any
# layout step.
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

eco-cones: $(ECO_DIR)/cones/cone_edits.tcl

ECO_LIBERTY = $(sort $(wildcard $(foreach family,SIMPLE AO OA INVBUF,$(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz))))

$(ECO_DIR)/cones/cone_edits.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH) $(B)/final/$(DESIGN).def eco/cone_diff.py
	python3 eco/cone_diff.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --def $(B)/final/$(DESIGN).def \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --equiv "$(NETLIST_EQUIV_CMD)" --out $(ECO_DIR)/cones \
	  > $(ECO_DIR)/cones.log 2>&1 || { tail -5 $(ECO_DIR)/cones.log; exit 1; }
	@tail -1 $(ECO_DIR)/cones.log

# Layout change on the 1.0 final database
eco-layout: $(ECO_DIR)/final/$(DESIGN).odb

$(ECO_DIR)/layout/inputs.sha256: $(B)/final/$(DESIGN).odb $(ECO_DIR)/cones/cone_edits.tcl eco/eco_layout.tcl \
  $(B)/global_place/scan_chains.tsv $(FLOW_COMMON) flow/backend.mk FORCE
	$(call stamp,)

$(ECO_DIR)/final/$(DESIGN).odb: $(ECO_DIR)/layout/inputs.sha256
	@mkdir -p $(ECO_DIR)/layout
	ECO_DIR=$(ECO_DIR) ECO_START=$(B)/final/$(DESIGN).odb ECO_EDITS=$(ECO_DIR)/cones/cone_edits.tcl \
	  ECO_CHAINS_IN=$(B)/global_place/scan_chains.tsv \
	  $(PNR_CMD) $(PNR_LOG) $(ECO_DIR)/layout/layout.log eco/eco_layout.tcl > /dev/null 2>&1 || \
	  { tail -30 $(ECO_DIR)/layout/layout.log; exit 1; }
	@cat $(ECO_DIR)/layout/eco.rpt

# GDS
eco-gds: $(ECO_DIR)/final/$(DESIGN).gds

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/final/$(DESIGN).odb flow/merge_gds.py
	$(GDS_CMD) flow/merge_gds.py $(ECO_DIR)/final/$(DESIGN).def $@ > $(ECO_DIR)/final/gds.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }

eco: eco-gds

# Own timing of the ECO's database, one corner a session
# The same step on the 1.0 database gives the figures before the change.
.PHONY: eco-timing
eco-timing: $(foreach corner,ss ff,$(ECO_DIR)/timing/window_$(corner).tsv $(ECO_DIR)/timing_start/window_$(corner).tsv)

define eco_timing
	@mkdir -p $(@D)
	TIMING_DB=$< TIMING_CORNER=$* TIMING_DIR=$(@D) \
	  $(PNR_CMD) $(PNR_LOG) $(@D)/timing_$*.log eco/eco_timing.tcl > /dev/null 2>&1 || \
	  { tail -20 $(@D)/timing_$*.log; exit 1; }
	@echo "$(1) at $*:"; cat $(@D)/timing_$*.rpt
endef

$(ECO_DIR)/timing/window_%.tsv: $(ECO_DIR)/final/$(DESIGN).odb eco/eco_timing.tcl
	$(call eco_timing,ECO timing)

$(ECO_DIR)/timing_start/window_%.tsv: $(B)/final/$(DESIGN).odb eco/eco_timing.tcl
	$(call eco_timing,1.0 timing)

# Frozen table of the sign-off configuration, committed and held to the build
.PHONY: eco-frozen eco-frozen-check
ECO_FROZEN := signoff/$(ECO).frozen.toml

$(ECO_DIR)/frozen.toml: $(ECO_DIR)/final/$(DESIGN).odb eco/frozen_except.py
	python3 eco/frozen_except.py --layout $(ECO_DIR)/layout --start $(B)/final/$(DESIGN).def --out $@

eco-frozen: $(ECO_DIR)/frozen.toml
	cp $< $(ECO_FROZEN)

eco-frozen-check: $(ECO_DIR)/frozen.toml
	@if cmp -s $(ECO_FROZEN) $<; then \
	  echo "CHECK eco_frozen PASS $(ECO_FROZEN) equals the table just built"; \
	else \
	  diff $(ECO_FROZEN) $< | head -10; \
	  echo "CHECK eco_frozen FAIL $(ECO_FROZEN) differs from the table just built (make eco-frozen)"; exit 1; \
	fi

# Sign-off of the ECO
# The sign-off run of its configuration, the own checks on its database
# with its design file, benches and chain list, its per-lane table, the
# lane cells and wires against 1.0, each lane's window against 1.0's table,
# and the committed frozen table.
ECO_SIGNOFF_OUT := build/signoff/medaka_pgc-mute
ECO_OWN_CHECK_OUT := build/owncheck_mute
ECO_RUN_NAME ?= release_1_1
ECO_LANE_TABLE := doc/lane_offsets_1_1.rst
ECO_LANE_INPUTS := rtl constraints flow design.json tools/synth.tcl tools/tools.mk tools/gds.mk tools/eqcheck eco
ECO_CHECK_SETTINGS = BUILD_DIR=$(ECO_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) OWN_CHECK_OUT=$(ECO_OWN_CHECK_OUT) \
  SYNTH_NETLIST=$(ECO_SYNTH) RUN_NAME=$(ECO_RUN_NAME) LANE_TABLE=$(ECO_LANE_TABLE) LANE_INPUTS="$(ECO_LANE_INPUTS)" \
  RESET_XCHECK_ARGS="--design $(ECO_SRC)/design.json --bench $(ECO_SRC)/tb/reset_xcheck_tb.sv --netlist $(ECO_SYNTH)" \
  SCAN_SHIFT_ARGS="--chains $(ECO_DIR)/layout/scan_chains.tsv"

.PHONY: eco-signoff eco-own-checks eco-lanes lane-window eco-lane-table

eco-signoff: eco
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory lane-table-check $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory eco-lanes || status=1; \
	$(MAKE) --no-print-directory lane-window || status=1; \
	$(MAKE) --no-print-directory eco-frozen-check || status=1; \
	exit $$status

eco-lane-table:
	$(MAKE) --no-print-directory lane-table $(ECO_CHECK_SETTINGS)

eco-lanes: $(ECO_DIR)/final/$(DESIGN).def
	@python3 checks/eco_lanes.py $(B)/final/$(DESIGN).def $(ECO_DIR)/final/$(DESIGN).def

lane-window:
	@python3 checks/lane_window.py $(LANE_TABLE) $(ECO_OWN_CHECK_OUT)/lane_offsets/lane_offsets.rst

# Hand-off views of release 1.1, from the ECO's database with the 1.0 scripts
ECO_HANDOFF := $(ECO_DIR)/handoff
.PHONY: eco-handoff
handoff: eco-handoff
eco-handoff: $(ECO_HANDOFF)/check.rpt

$(ECO_HANDOFF)/check.rpt: $(ECO_DIR)/final/$(DESIGN).gds flow/handoff.tcl flow/handoff_readback.tcl flow/check_handoff.py
	@mkdir -p $(@D)
	@for view in layout ss ff; do \
	  BUILD_DIR=$(ECO_DIR) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log flow/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done
	cp $(ECO_DIR)/final/$(DESIGN).gds $(@D)/$(DESIGN).gds
	BUILD_DIR=$(ECO_DIR) HANDOFF_READBACK=$(@D)/readback.rpt $(PNR_CMD) $(PNR_LOG) $(@D)/readback.log \
	  flow/handoff_readback.tcl > /dev/null 2>&1 || { tail -30 $(@D)/readback.log; exit 1; }
	python3 flow/check_handoff.py --views $(@D) --design $(DESIGN) --def $(ECO_DIR)/final/$(DESIGN).def \
	  --readback $(@D)/readback.rpt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Landing check of the ECO's configuration: lock, design and bench
.PHONY: eco-bench
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/eco_bench
