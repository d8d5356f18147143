# Release 2.3: late mute as a metal-only ECO on release 2.2
# The late-mute bit of CONTROL, built from release 2.2's spare cells on its
# final routed database by rewiring pins and routing, with no cell added,
# removed, moved or resized. Included by the top-level Makefile after
# release 2.2, none of whose stages it changes.

include metal_eco/config.mk

METAL := medaka_pgc_metal
M := build/$(METAL)
METAL_SOURCE := $(M)/source
METAL_PATCHES := metal_eco/rtl.patch metal_eco/model.patch metal_eco/bench.patch metal_eco/xcheck.patch
METAL_DESIGN := $(M)/design.json
METAL_SYNTH := $(M)/synth/$(DESIGN).v
METAL_CONFIG := signoff/$(METAL).toml
METAL_SIGNOFF_OUT := build/signoff/medaka_pgc-metal
METAL_OWN_CHECK_OUT := build/owncheck_metal
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SOURCE)/design.json"))["files"]))' 2>/dev/null)

.PHONY: metal-source metal-design metal-synth

# Patched source copy: release 1.1's patches, then the late mute's
metal-source: $(METAL_SOURCE)/design.json

$(M)/source.sha256: eco/prepare_source.py $(ECO_PATCHES) $(METAL_PATCHES) design.json $(RTL_FILES) \
  $(wildcard tb/*.sv) $(wildcard tests/cases/*) $(wildcard model/*.py) FORCE
	$(call stamp,)

$(METAL_SOURCE)/design.json: $(M)/source.sha256
	python3 eco/prepare_source.py --out $(METAL_SOURCE) $(ECO_PATCHES) $(METAL_PATCHES)

# Design file of the release: the grade's clock and constraints, and its
# bench with the grade's patch
metal-design: $(METAL_DESIGN)

$(METAL_DESIGN): $(METAL_SOURCE)/design.json fast/design_file.py fast/bench.patch
	@mkdir -p $(@D)
	python3 fast/design_file.py --source $< --bench-patch fast/bench.patch --out $(@D)

# Synthesis of the patched source for 800 ps, with the 1.0 script
# The ECO builds no cell from it: it is the reference of the equivalence
# proof and of the cone comparison of the specification's mapping.
metal-synth: $(METAL_SYNTH)

$(M)/synth/inputs.sha256: $(METAL_SOURCE)/design.json $(FAST_MODE_SDC) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(METAL_RTL); echo '$(FAST_FUNC_SDC)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SYNTH): $(M)/synth/inputs.sha256
	SYNTH_DIR=$(M)/synth RTL_FILES="$(METAL_RTL)" FUNC_SDC=$(FAST_FUNC_SDC) $(SYNTH_CMD) > $(M)/synth/synth.log 2>&1 || \
	  { tail -20 $(M)/synth/synth.log; exit 1; }

# Settings of every session of the release
# The ECO starts from release 2.2's final database, which make rebuilds.
METAL_START := $(S)/final/$(DESIGN).odb
METAL_USED := metal_eco/used_spares.tsv
METAL_ENV = $(SPARES_ENV) BUILD_DIR=$(M) SYNTH_NETLIST=$(METAL_SYNTH) METAL_START=$(METAL_START) \
  METAL_ROUTE_TOP_LAYER=$(METAL_ROUTE_TOP_LAYER)
METAL_COMMON := $(SPARES_COMMON) metal_eco/config.mk

.PHONY: metal-eco metal-final metal-gds metal-picture metal

# ECO stage
# One session edits the netlist, writes the edited database before any
# routing (for the proofs), reroutes the touched nets and writes the final
# database with the used-spare list and the rerouted nets.
metal-eco: $(M)/final/$(DESIGN).odb

$(M)/final/inputs.sha256: $(METAL_START) metal_eco/metal_eco.tcl $(METAL_COMMON) FORCE
	$(call stamp,$(METAL_ENV))

$(M)/final/$(DESIGN).odb: $(M)/final/inputs.sha256
	@mkdir -p $(M)/final $(M)/edit
	$(METAL_ENV) $(PNR_CMD) $(PNR_LOG) $(M)/final/eco.log metal_eco/metal_eco.tcl > /dev/null 2>&1 || \
	  { tail -30 $(M)/final/eco.log; exit 1; }
	@cat $(M)/final/eco.rpt
	@for corner in ss ff; do \
	  $(METAL_ENV) TIMING_STAGE=final TIMING_CORNER=$$corner $(PNR_CMD) $(PNR_LOG) $(M)/final/timing_$$corner.log \
	    flow/corner_timing.tcl > /dev/null 2>&1 || { tail -30 $(M)/final/timing_$$corner.log; exit 1; }; \
	  echo "metal final at $$corner:"; cat $(M)/final/timing_$$corner.rpt; \
	done

metal-final: $(M)/final/$(DESIGN).odb

# Generated files held to the build: the used-spare list and the crossing
# entry made from it
.PHONY: metal-generated metal-generated-check
METAL_CROSSING := signoff/$(METAL).crossing.toml

$(M)/crossing.toml: $(M)/final/$(DESIGN).odb metal_eco/crossing_entry.py
	python3 metal_eco/crossing_entry.py --used $(M)/final/used_spares.tsv --out $@

metal-generated: $(M)/crossing.toml
	cp $(M)/final/used_spares.tsv $(METAL_USED)
	cp $(M)/crossing.toml $(METAL_CROSSING)

metal-generated-check: $(M)/crossing.toml
	@status=0; \
	for pair in "$(METAL_USED) $(M)/final/used_spares.tsv" "$(METAL_CROSSING) $(M)/crossing.toml"; do \
	  set -- $$pair; \
	  if cmp -s $$1 $$2; then echo "CHECK generated PASS $$1 equals the file just built"; \
	  else diff $$1 $$2 | head -10; echo "CHECK generated FAIL $$1 differs from $$2 (make metal-generated)"; status=1; fi; \
	done; exit $$status

# GDS and pictures
metal-gds: $(M)/final/$(DESIGN).gds

$(M)/final/$(DESIGN).gds: $(M)/final/$(DESIGN).odb flow/merge_gds.py
	$(GDS_CMD) flow/merge_gds.py $(M)/final/$(DESIGN).def $@ > $(M)/final/gds.log 2>&1 || \
	  { tail -20 $(M)/final/gds.log; exit 1; }

metal-picture: $(M)/final/routed.png

$(M)/final/routed.png: $(M)/final/$(DESIGN).odb flow/routed_picture.tcl
	PICTURE_DEF=$(M)/final/$(DESIGN).def PICTURE_FILE=$@ \
	  $(VIEW_CMD) $(VIEW_LOG) $(M)/final/picture.log flow/routed_picture.tcl

metal: metal-design metal-synth metal-gds metal-picture

# Netlist of the final database, for the reset X-check
$(M)/final/$(DESIGN).v: $(M)/final/$(DESIGN).odb flow/write_netlist.tcl
	$(METAL_ENV) NETLIST_STAGE=final $(PNR_CMD) $(PNR_LOG) $(M)/final/netlist.log \
	  flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(M)/final/netlist.log; exit 1; }

# Proofs of the edited netlist before routing
# The edited database's DEF stands in for the final one in a trial folder,
# with the release's synthesis, design file and bench.
.PHONY: metal-edit-proofs
metal-edit-proofs: $(M)/final/$(DESIGN).odb $(METAL_DESIGN)
	@rm -rf build/metal_edit_trial && mkdir -p build/metal_edit_trial/final
	ln -s ../../medaka_pgc_metal/edit/$(DESIGN).def build/metal_edit_trial/final/$(DESIGN).def
	ln -s ../medaka_pgc_metal/synth build/metal_edit_trial/synth
	cp $(METAL_DESIGN) build/metal_edit_trial/design.json
	signoff run $(METAL_CONFIG) -D metal=build/metal_edit_trial --only structure,equiv,rtl -j $(THREADS) \
	  --out build/signoff/metal_edit_proofs

# Mask comparison with release 2.2
.PHONY: metal-masks
metal-masks: $(M)/final/$(DESIGN).gds $(S)/final/$(DESIGN).gds metal_eco/mask_compare.py
	@mkdir -p $(METAL_OWN_CHECK_OUT)/masks
	@$(GDS_CMD) metal_eco/mask_compare.py --before $(S)/final/$(DESIGN).gds --after $(M)/final/$(DESIGN).gds \
	  --threads $(THREADS) --out $(METAL_OWN_CHECK_OUT)/masks/masks.rpt

# Rerouted nets by kind, against release 2.2's final DEF
.PHONY: metal-rerouted
metal-rerouted: $(M)/final/$(DESIGN).odb metal_eco/rerouted_nets.py
	@mkdir -p $(METAL_OWN_CHECK_OUT)/rerouted
	@python3 metal_eco/rerouted_nets.py --before $(S)/final/$(DESIGN).def --after $(M)/final/$(DESIGN).def \
	  --eco-nets $(M)/final/rerouted.txt --out $(METAL_OWN_CHECK_OUT)/rerouted/rerouted.tsv

# Spare check of the release
# Every used spare pin by pin against the ECO's list, every other spare and
# tie net by release 2.2's rules, and the reach of the spares left, reported.
.PHONY: metal-spare-check metal-spare-check-test
METAL_SPARE_DB ?= $(M)/final/$(DESIGN).odb
METAL_SPARE_USED ?= $(M)/final/used_spares.tsv

metal-spare-check: $(METAL_SPARE_DB)
	@mkdir -p $(METAL_OWN_CHECK_OUT)/spares_used
	@$(METAL_ENV) CHECK_DB=$< SPARE_CHAINS=$(S)/global_place/scan_chains.tsv SPARE_USED=$(METAL_SPARE_USED) \
	  CHECK_SCRATCH=$(METAL_OWN_CHECK_OUT) \
	  $(PNR_CMD) $(PNR_LOG) $(METAL_OWN_CHECK_OUT)/spares_used/check.log metal_eco/spare_check.tcl \
	  > $(METAL_OWN_CHECK_OUT)/spares_used/stdout.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(Spare|Used|  |fail:|CHECK)' $(METAL_OWN_CHECK_OUT)/spares_used/stdout.txt; \
	  grep -q '^CHECK spares_used ' $(METAL_OWN_CHECK_OUT)/spares_used/stdout.txt || \
	    echo "CHECK spares_used FAIL did not run (exit $$status, see $(METAL_OWN_CHECK_OUT)/spares_used/check.log)"; \
	  grep -q '^CHECK spares_used PASS' $(METAL_OWN_CHECK_OUT)/spares_used/stdout.txt && test $$status -eq 0

# The check's own cases, on scratch copies of release 2.2's final database
metal-spare-check-test: $(S)/final/$(DESIGN).odb
	@metal_eco/spare_check_test.sh

# Fence structure against release 1.0's final layout
metal-fences: $(M)/final/$(DESIGN).odb $(B)/final/$(DESIGN).odb
	@python3 checks/fence_structure.py $(B)/final/$(DESIGN).def $(M)/final/$(DESIGN).def

# Sign-off of the release
# The sign-off run of its configuration, then 2.2's own checks on its
# database (the reset X-check on the final netlist, which holds the used
# spares), the duty cycle in mode func_base, its per-lane table, the fence
# structure, the spare check with the used-spare list, the mask comparison,
# the rerouted nets and the generated files.
METAL_RUN_NAME ?= release_2_3
METAL_LANE_TABLE := doc/lane_offsets_2_3.rst
METAL_LANE_INPUTS := $(SPARES_LANE_INPUTS) metal_eco/config.mk metal_eco/rtl.patch metal_eco/metal_eco.tcl
METAL_CHECK_SETTINGS = $(SPARES_CHECK_SETTINGS) BUILD_DIR=$(M) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) \
  OWN_CHECK_OUT=$(METAL_OWN_CHECK_OUT) SYNTH_NETLIST=$(METAL_SYNTH) RUN_NAME=$(METAL_RUN_NAME) \
  LANE_TABLE=$(METAL_LANE_TABLE) LANE_INPUTS="$(METAL_LANE_INPUTS)" \
  RESET_XCHECK_ARGS="--design $(METAL_DESIGN) --bench $(METAL_SOURCE)/tb/reset_xcheck_tb.sv --netlist $(M)/final/$(DESIGN).v" \
  SCAN_SHIFT_ARGS="--chains $(S)/global_place/scan_chains.tsv"

.PHONY: metal-signoff metal-own-checks metal-lane-table metal-duty-base metal-fences

metal-signoff: metal
	@status=0; \
	signoff run $(METAL_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status

metal-own-checks: $(M)/final/$(DESIGN).v
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(METAL_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory metal-duty-base || status=1; \
	$(MAKE) --no-print-directory lane-table-check $(METAL_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory metal-fences || status=1; \
	$(MAKE) --no-print-directory metal-spare-check || status=1; \
	$(MAKE) --no-print-directory metal-masks || status=1; \
	$(MAKE) --no-print-directory metal-rerouted || status=1; \
	$(MAKE) --no-print-directory metal-generated-check || status=1; \
	exit $$status

# Duty cycle of the forwarded clocks at 1,000 ps
metal-duty-base:
	@$(MAKE) --no-print-directory clock-duty $(METAL_CHECK_SETTINGS) FUNC_SDC=fast/func_base.sdc \
	  OWN_CHECK_OUT=$(METAL_OWN_CHECK_OUT)/func_base

metal-lane-table:
	$(MAKE) --no-print-directory lane-table $(METAL_CHECK_SETTINGS)

# Small pictures of the release's layout with the used spares and the
# ECO's nets marked, and its congestion map, committed
.PHONY: metal-readme-picture metal-congestion-picture
metal-readme-picture: $(M)/final/$(DESIGN).odb flow/routed_picture.tcl metal_eco/eco_picture.py
	@mkdir -p doc/images
	PICTURE_DEF=$(M)/final/$(DESIGN).def PICTURE_FILE=doc/images/layout_2_3.png PICTURE_RESOLUTION=0.4 \
	  $(VIEW_CMD) $(VIEW_LOG) $(M)/final/readme_picture.log flow/routed_picture.tcl
	python3 metal_eco/eco_picture.py --def $(M)/final/$(DESIGN).def --used $(M)/final/used_spares.tsv \
	  --nets $(M)/final/rerouted.txt --out doc/images/eco_2_3.png --title "release 2.3 $(METAL_RUN_NAME), final"

metal-congestion-picture: $(M)/final/$(DESIGN).odb checks/congestion_map.tcl checks/congestion_map.py
	@mkdir -p doc/images
	@$(MAKE) --no-print-directory congestion-map CONGESTION_DB=$(M)/final/$(DESIGN).odb \
	  CONGESTION_OUT=$(M)/congestion CONGESTION_PNG=doc/images/congestion_2_3.png

# Landing checks of the release: the patched model's self-test, and the
# lock, design and bench of its configuration
.PHONY: metal-model-test metal-bench
metal-model-test: $(METAL_SOURCE)/design.json
	python3 $(METAL_SOURCE)/model/test_model.py

metal-bench: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/metal_bench

include metal_eco/handoff.mk
