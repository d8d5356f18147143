# Releases 1.0.1 to 2.4.1: each laid-out release with the STATUS
# synchronizer without reset, as a metal-only ECO on its final database
# Included by the top-level Makefile after every release, none of whose
# stages it changes. Release 3.0 takes the same patches into its own source
# (wide/wide.mk) and is laid out afresh.

STATUS_PATCHES := status_fix/rtl.patch status_fix/bench.patch
STATUS_ROUTE_TOP_LAYER := M5

# Nets that the ECO reroutes: the data net of each of the six gates and
# the apb_rst net that they leave
STATUS_NETS := 7
STATUS_PINS := 6

# Release table
# key, release, base release, base build folder, base configuration, base
# patches, design file (src, fast or gated), synthesis constraints, base
# session settings, base check settings, X-check netlist (synth or final),
# pin check of the hand-off abstract, lane table
STATUS_1_0 := 1.0.1 1.0 $(B) signoff/$(DESIGN).toml
STATUS_1_0_PATCHES :=
STATUS_1_0_DESIGN := src
STATUS_1_0_SDC := $(FUNC_SDC)
STATUS_1_0_ENV :=
STATUS_1_0_CHECKS :=
STATUS_1_0_XCHECK := synth
STATUS_1_0_PINS := fast/lef_pins.py
STATUS_1_0_LANES := doc/lane_offsets.rst

STATUS_1_1 := 1.1.1 1.1 $(ECO_DIR) $(ECO_CONFIG)
STATUS_1_1_PATCHES := $(ECO_PATCHES)
STATUS_1_1_DESIGN := src
STATUS_1_1_SDC := $(FUNC_SDC)
STATUS_1_1_ENV :=
STATUS_1_1_CHECKS = $(ECO_CHECK_SETTINGS)
STATUS_1_1_XCHECK := synth
STATUS_1_1_PINS := fast/lef_pins.py
STATUS_1_1_LANES := doc/lane_offsets_1_1.rst

STATUS_2_0 := 2.0.1 2.0 $(C) $(COMPACT_CONFIG)
STATUS_2_0_PATCHES := $(ECO_PATCHES)
STATUS_2_0_DESIGN := src
STATUS_2_0_SDC := $(FUNC_SDC)
STATUS_2_0_ENV = $(COMPACT_ENV)
STATUS_2_0_CHECKS = $(COMPACT_CHECK_SETTINGS)
STATUS_2_0_XCHECK := synth
STATUS_2_0_PINS := fast/lef_pins.py
STATUS_2_0_LANES := doc/lane_offsets_2_0.rst

STATUS_2_1 := 2.1.1 2.1 $(F) $(FAST_CONFIG)
STATUS_2_1_PATCHES := $(ECO_PATCHES)
STATUS_2_1_DESIGN := fast
STATUS_2_1_SDC := $(FAST_FUNC_SDC)
STATUS_2_1_ENV = $(FAST_ENV)
STATUS_2_1_CHECKS = $(FAST_CHECK_SETTINGS)
STATUS_2_1_XCHECK := synth
STATUS_2_1_PINS := fast/lef_pins.py
STATUS_2_1_LANES := doc/lane_offsets_2_1.rst

STATUS_2_2 := 2.2.1 2.2 $(S) $(SPARES_CONFIG)
STATUS_2_2_PATCHES := $(ECO_PATCHES)
STATUS_2_2_DESIGN := fast
STATUS_2_2_SDC := $(FAST_FUNC_SDC)
STATUS_2_2_ENV = $(SPARES_ENV)
STATUS_2_2_CHECKS = $(SPARES_CHECK_SETTINGS)
STATUS_2_2_XCHECK := synth
STATUS_2_2_PINS := fast/lef_pins.py
STATUS_2_2_LANES := doc/lane_offsets_2_2.rst

STATUS_2_3 := 2.3.1 2.3 $(M) $(METAL_CONFIG)
STATUS_2_3_PATCHES := $(ECO_PATCHES) $(METAL_PATCHES)
STATUS_2_3_DESIGN := fast
STATUS_2_3_SDC := $(FAST_FUNC_SDC)
STATUS_2_3_ENV = $(METAL_ENV)
STATUS_2_3_CHECKS = $(METAL_CHECK_SETTINGS)
STATUS_2_3_XCHECK := final
STATUS_2_3_PINS := fast/lef_pins.py
STATUS_2_3_LANES := doc/lane_offsets_2_3.rst

STATUS_2_4 := 2.4.1 2.4 $(G) $(GATED_CONFIG)
STATUS_2_4_PATCHES := $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES) $(GATED_BENCH_PATCH)
STATUS_2_4_DESIGN := gated
STATUS_2_4_SDC := $(FAST_FUNC_SDC)
STATUS_2_4_ENV = $(GATED_ENV)
STATUS_2_4_CHECKS = $(GATED_CHECK_SETTINGS)
STATUS_2_4_XCHECK := final
STATUS_2_4_PINS := gated/lef_pins.py
STATUS_2_4_LANES := doc/lane_offsets_2_4.rst

STATUS_KEYS := 1_0 1_1 2_0 2_1 2_2 2_3 2_4

# Each release's own per-lane table, generated from its sign-off run, and
# the layout inputs that its header names: the base release's and the ECO's
STATUS_RUN_NAME := status_signoff
STATUS_LAYOUT_INPUTS := status_fix/rtl.patch status_fix/status_eco.tcl
STATUS_1_0_LANE_INPUTS = rtl constraints flow design.json tools/synth.tcl tools/tools.mk tools/gds.mk
STATUS_1_1_LANE_INPUTS = $(ECO_LANE_INPUTS)
STATUS_2_0_LANE_INPUTS = $(COMPACT_LANE_INPUTS)
STATUS_2_1_LANE_INPUTS = $(FAST_LANE_INPUTS)
STATUS_2_2_LANE_INPUTS = $(SPARES_LANE_INPUTS)
STATUS_2_3_LANE_INPUTS = $(METAL_LANE_INPUTS)
STATUS_2_4_LANE_INPUTS = $(GATED_LANE_INPUTS)

# One release: build folder, source, design file, synthesis, ECO, GDS,
# netlist, configuration and checks
define status_release
$(1)_DIR := $$(word 3,$$(STATUS_$(1)))_status
$(1)_CONFIG := $$(patsubst %.toml,%_status.toml,$$(word 4,$$(STATUS_$(1))))
$(1)_NAME := $$(or $$(shell sed -n '/^\[/q; s/^name = "\(.*\)"/\1/p' $$(word 4,$$(STATUS_$(1)))),$$(basename $$(notdir \
  $$(word 4,$$(STATUS_$(1))))))-status
$(1)_BASE := $$(word 3,$$(STATUS_$(1)))
$(1)_SRC := $$($(1)_DIR)/source
$(1)_RTL = $$(shell python3 -c 'import json; print(" ".join(json.load(open("$$($(1)_SRC)/design.json"))["files"]))' 2>/dev/null)
$(1)_SYNTH := $$($(1)_DIR)/synth/$(DESIGN).v
$(1)_DESIGN := $$(if $$(filter src,$$(STATUS_$(1)_DESIGN)),$$($(1)_SRC)/design.json,$$($(1)_DIR)/design.json)
$(1)_SIGNOFF_OUT := build/signoff/$$($(1)_NAME)
$(1)_LANE_TABLE := doc/lane_offsets_$$(subst .,_,$$(word 1,$$(STATUS_$(1)))).rst

.PHONY: status-$(1)-bench status-$(1)-ci-bench status-$(1) status-$(1)-source status-$(1)-synth status-$(1)-eco status-$(1)-signoff \
  status-$(1)-own-checks status-$(1)-config status-$(1)-config-check status-$(1)-eco-check \
  status-$(1)-masks status-$(1)-lane-offsets status-$(1)-lane-table status-$(1)-lane-table-check

# Patched source
status-$(1)-source: $$($(1)_DESIGN)

$$($(1)_DIR)/source.sha256: eco/prepare_source.py status_fix/cases_path.py $$(STATUS_$(1)_PATCHES) $$(STATUS_PATCHES) design.json $$(RTL_FILES) \
  $$(wildcard tb/*.sv) $$(wildcard tests/cases/*) $$(wildcard model/*.py) $$(wildcard $$(GATED_CASES)/*) FORCE
	$$(call stamp,)

$$($(1)_SRC)/design.json: $$($(1)_DIR)/source.sha256
	python3 eco/prepare_source.py --out $$($(1)_SRC) $$(STATUS_$(1)_PATCHES) $$(STATUS_PATCHES)
	python3 status_fix/cases_path.py $$@

$$($(1)_DIR)/design.json: $$($(1)_SRC)/design.json fast/design_file.py fast/bench.patch gated/design_file.py
	python3 fast/design_file.py --source $$< --bench-patch fast/bench.patch --out $$(@D)
	$$(if $$(filter gated,$$(STATUS_$(1)_DESIGN)),python3 gated/design_file.py --design $$@ \
	  --cases $$($(1)_SRC)/tests/cases/ --data $$(GATED_CASES))

# Synthesis of the patched source with the base release's script and settings
status-$(1)-synth: $$($(1)_SYNTH)

$$($(1)_DIR)/synth/inputs.sha256: $$($(1)_DESIGN) $$(CONSTRAINTS) $$(FAST_MODE_SDC) tools/synth.tcl flow/config.mk \
  tools/tools.mk FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^) $$($(1)_RTL); echo '$$(STATUS_$(1)_SDC)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_SYNTH): $$($(1)_DIR)/synth/inputs.sha256
	SYNTH_DIR=$$($(1)_DIR)/synth RTL_FILES="$$($(1)_RTL)" FUNC_SDC=$$(STATUS_$(1)_SDC) $$(SYNTH_CMD) \
	  > $$($(1)_DIR)/synth/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/synth/synth.log; exit 1; }

# ECO on the base release's final database
status-$(1)-eco: $$($(1)_DIR)/final/$(DESIGN).odb

$$($(1)_DIR)/final/inputs.sha256: $$($(1)_BASE)/final/$(DESIGN).odb status_fix/status_eco.tcl \
  $$(FLOW_COMMON) flow/backend.mk flow/corner_timing.tcl FORCE
	$$(call stamp,$$(STATUS_$(1)_ENV) STATUS_ROUTE_TOP_LAYER=$$(STATUS_ROUTE_TOP_LAYER))

$$($(1)_DIR)/final/$(DESIGN).odb: $$($(1)_DIR)/final/inputs.sha256
	@mkdir -p $$($(1)_DIR)/final
	$$(STATUS_$(1)_ENV) BUILD_DIR=$$($(1)_DIR) STATUS_START=$$($(1)_BASE)/final/$(DESIGN).odb \
	  STATUS_ROUTE_TOP_LAYER=$$(STATUS_ROUTE_TOP_LAYER) \
	  $$(PNR_CMD) $$(PNR_LOG) $$($(1)_DIR)/final/eco.log status_fix/status_eco.tcl > /dev/null 2>&1 || \
	  { tail -30 $$($(1)_DIR)/final/eco.log; exit 1; }
	@cat $$($(1)_DIR)/final/eco.rpt
	@for corner in ss ff; do \
	  $$(STATUS_$(1)_ENV) BUILD_DIR=$$($(1)_DIR) TIMING_STAGE=final TIMING_CORNER=$$$$corner \
	    $$(PNR_CMD) $$(PNR_LOG) $$($(1)_DIR)/final/timing_$$$$corner.log flow/corner_timing.tcl > /dev/null 2>&1 || \
	    { tail -30 $$($(1)_DIR)/final/timing_$$$$corner.log; exit 1; }; \
	  echo "$$(word 1,$$(STATUS_$(1))) final at $$$$corner:"; cat $$($(1)_DIR)/final/timing_$$$$corner.rpt; \
	done

$$($(1)_DIR)/final/$(DESIGN).gds: $$($(1)_DIR)/final/$(DESIGN).odb flow/merge_gds.py
	$$(GDS_CMD) flow/merge_gds.py $$($(1)_DIR)/final/$(DESIGN).def $$@ > $$($(1)_DIR)/final/gds.log 2>&1 || \
	  { tail -20 $$($(1)_DIR)/final/gds.log; exit 1; }

$$($(1)_DIR)/final/$(DESIGN).v: $$($(1)_DIR)/final/$(DESIGN).odb flow/write_netlist.tcl
	$$(STATUS_$(1)_ENV) BUILD_DIR=$$($(1)_DIR) NETLIST_STAGE=final $$(PNR_CMD) $$(PNR_LOG) $$($(1)_DIR)/final/netlist.log \
	  flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $$($(1)_DIR)/final/netlist.log; exit 1; }

status-$(1): $$($(1)_DESIGN) $$($(1)_SYNTH) $$($(1)_DIR)/final/$(DESIGN).gds $$($(1)_DIR)/final/$(DESIGN).v

# Sign-off configuration, generated from the base release's and held to it
status-$(1)-config:
	python3 status_fix/status_config.py --base $$(word 4,$$(STATUS_$(1))) --release $$(word 1,$$(STATUS_$(1))) \
	  --base-release $$(word 2,$$(STATUS_$(1))) --dir $$($(1)_DIR) --start $$($(1)_BASE)/final/$(DESIGN).def \
	  --design $$($(1)_DESIGN) --name $$($(1)_NAME) --nets $$(STATUS_NETS) --out $$($(1)_CONFIG)

status-$(1)-config-check:
	@mkdir -p $$($(1)_DIR)
	@python3 status_fix/status_config.py --base $$(word 4,$$(STATUS_$(1))) --release $$(word 1,$$(STATUS_$(1))) \
	  --base-release $$(word 2,$$(STATUS_$(1))) --dir $$($(1)_DIR) --start $$($(1)_BASE)/final/$(DESIGN).def \
	  --design $$($(1)_DESIGN) --name $$($(1)_NAME) --nets $$(STATUS_NETS) --out $$($(1)_DIR)/config.toml > /dev/null
	@if cmp -s $$($(1)_CONFIG) $$($(1)_DIR)/config.toml; then \
	  echo "CHECK status_config PASS $$($(1)_CONFIG) equals the one generated from $$(word 4,$$(STATUS_$(1)))"; \
	else \
	  diff $$($(1)_CONFIG) $$($(1)_DIR)/config.toml | head -10; \
	  echo "CHECK status_config FAIL $$($(1)_CONFIG) differs from the generated one (make status-$(1)-config)"; exit 1; \
	fi

# The ECO's own check: every section of the final DEF but the listed nets
# equals the base release's
status-$(1)-eco-check: $$($(1)_DIR)/final/$(DESIGN).odb
	@python3 status_fix/def_compare.py --start $$($(1)_BASE)/final/$(DESIGN).def --final $$($(1)_DIR)/final/$(DESIGN).def \
	  --rerouted $$($(1)_DIR)/final/rerouted.txt --pins $$(STATUS_PINS)

# Masks that differ from the base release's
status-$(1)-masks: $$($(1)_DIR)/final/$(DESIGN).gds $$($(1)_BASE)/final/$(DESIGN).gds
	@mkdir -p build/owncheck_status_$(1)/masks
	@$$(GDS_CMD) metal_eco/mask_compare.py --before $$($(1)_BASE)/final/$(DESIGN).gds \
	  --after $$($(1)_DIR)/final/$(DESIGN).gds --threads $$(CHECK_THREADS) --out build/owncheck_status_$(1)/masks/masks.rpt

# Sign-off and own checks
# The base release's own checks run on the new database, with its design
# file, bench and synthesized netlist. The ECO leaves every lane's cells
# and wires as they are, so the lane table is held to the base release's,
# exactly and within 0.5 ps of each lane's timed window; the release's own
# table, under its own run name, is held to its committed copy.
$(1)_CHECK_SETTINGS = $$(STATUS_$(1)_CHECKS) BUILD_DIR=$$($(1)_DIR) SIGNOFF_OUT=$$($(1)_SIGNOFF_OUT) \
  OWN_CHECK_OUT=build/owncheck_status_$(1) SYNTH_NETLIST=$$($(1)_SYNTH) \
  RESET_XCHECK_ARGS="--design $$($(1)_DESIGN) --bench $$($(1)_SRC)/tb/reset_xcheck_tb.sv \
  --netlist $$(if $$(filter final,$$(STATUS_$(1)_XCHECK)),$$($(1)_DIR)/final/$(DESIGN).v,$$($(1)_SYNTH))"

# The release's own per-lane table, under its own run name and inputs
$(1)_OWN_TABLE := build/owncheck_status_$(1)/own_table/lane_offsets/lane_offsets.rst

status-$(1)-lane-offsets:
	@$$(MAKE) --no-print-directory lane-offsets $$($(1)_CHECK_SETTINGS) OWN_CHECK_OUT=build/owncheck_status_$(1)/own_table \
	  RUN_NAME=$$(STATUS_RUN_NAME) LANE_INPUTS="$$(STATUS_$(1)_LANE_INPUTS) $$(STATUS_LAYOUT_INPUTS)"

status-$(1)-lane-table: status-$(1)-lane-offsets
	cp $$($(1)_OWN_TABLE) $$($(1)_LANE_TABLE)

status-$(1)-lane-table-check: status-$(1)-lane-offsets
	@if cmp -s $$($(1)_LANE_TABLE) $$($(1)_OWN_TABLE); then \
	  echo "CHECK lane_table PASS $$($(1)_LANE_TABLE) equals the table just built"; \
	else \
	  diff $$($(1)_LANE_TABLE) $$($(1)_OWN_TABLE) | head -20; \
	  echo "CHECK lane_table FAIL $$($(1)_LANE_TABLE) differs from the table just built (make status-$(1)-lane-table)"; \
	  exit 1; \
	fi

status-$(1)-signoff: status-$(1)
	@status=0; \
	signoff run $$($(1)_CONFIG) -j $$(THREADS) || status=1; \
	$$(MAKE) --no-print-directory status-$(1)-own-checks || status=1; \
	exit $$status

# Bench runs of the release, for CI
status-$(1)-bench: $$($(1)_DESIGN)
	signoff run $$($(1)_CONFIG) --only lock,design,bench -j $$(THREADS) --out build/signoff/bench_status_$(1)

status-$(1)-ci-bench: $$($(1)_DESIGN)
	signoff run $$($(1)_CONFIG) --only lock,design,bench,coverage,mutants -j $$(THREADS) \
	  --out build/signoff/ci_bench_status_$(1)

status-$(1)-own-checks: $$($(1)_DIR)/final/$(DESIGN).v
	@status=0; \
	$$(MAKE) --no-print-directory own-checks $$($(1)_CHECK_SETTINGS) || status=1; \
	$$(if $$(filter fast,$$(STATUS_$(1)_SDC:fast/%=fast)),$$(MAKE) --no-print-directory clock-duty $$($(1)_CHECK_SETTINGS) \
	  FUNC_SDC=fast/func_base.sdc OWN_CHECK_OUT=build/owncheck_status_$(1)/func_base || status=1;) \
	$$(MAKE) --no-print-directory lane-table-check $$($(1)_CHECK_SETTINGS) || status=1; \
	python3 checks/lane_window.py $$(STATUS_$(1)_LANES) build/owncheck_status_$(1)/lane_offsets/lane_offsets.rst \
	  || status=1; \
	python3 checks/eco_lanes.py $$($(1)_BASE)/final/$(DESIGN).def $$($(1)_DIR)/final/$(DESIGN).def || status=1; \
	$$(MAKE) --no-print-directory status-$(1)-lane-table-check || status=1; \
	$$(MAKE) --no-print-directory status-$(1)-eco-check || status=1; \
	$$(MAKE) --no-print-directory status-$(1)-masks || status=1; \
	$$(MAKE) --no-print-directory status-$(1)-config-check || status=1; \
	exit $$$$status
endef

# Hand-off views
# The base release's scripts on the new database. The abstract's pins and
# outline must equal the base release's abstract exactly, and a release at
# 800 ps adds the views of modes func_base and shift.
define status_handoff
$(1)_HANDOFF := $$($(1)_DIR)/handoff
$(1)_FAST := $$(filter fast/%,$$(STATUS_$(1)_SDC))
$(1)_HANDOFF_ENV = $$(STATUS_$(1)_ENV) BUILD_DIR=$$($(1)_DIR) HANDOFF_DIR=$$($(1)_HANDOFF) \
  FAST_MODE_SDCS="func $$(FAST_FUNC_SDC) func_base fast/func_base.sdc shift fast/shift.sdc"

.PHONY: status-$(1)-handoff
handoff: status-$(1)-handoff
status-$(1)-handoff: $$($(1)_HANDOFF)/check.rpt

$$($(1)_HANDOFF)/check.rpt: $$($(1)_DIR)/final/$(DESIGN).gds $$($(1)_BASE)/handoff/check.rpt $$(FAST_MODE_SDC) \
  flow/handoff.tcl flow/handoff_readback.tcl flow/check_handoff.py fast/handoff.tcl $$(STATUS_$(1)_PINS) \
  fast/handoff_sdc.py
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.new
	@for view in layout ss ff; do \
	  $$($(1)_HANDOFF_ENV) HANDOFF_VIEW=$$$$view $$(PNR_CMD) $$(PNR_LOG) $$(@D)/$$$$view.log flow/handoff.tcl \
	    > /dev/null 2>&1 || { tail -30 $$(@D)/$$$$view.log; exit 1; }; \
	done
	@for view in $$(if $$($(1)_FAST),func_base shift readback_func readback_func_base readback_shift); do \
	  $$($(1)_HANDOFF_ENV) HANDOFF_VIEW=$$$$view $$(PNR_CMD) $$(PNR_LOG) $$(@D)/$$$$view.log fast/handoff.tcl \
	    > /dev/null 2>&1 || { tail -30 $$(@D)/$$$$view.log; exit 1; }; \
	done
	cp $$($(1)_DIR)/final/$(DESIGN).gds $$(@D)/$(DESIGN).gds
	$$($(1)_HANDOFF_ENV) HANDOFF_READBACK=$$(@D)/readback.rpt $$(PNR_CMD) $$(PNR_LOG) $$(@D)/readback.log \
	  flow/handoff_readback.tcl > /dev/null 2>&1 || { tail -30 $$(@D)/readback.log; exit 1; }
	@status=0; \
	{ python3 flow/check_handoff.py --views $$(@D) --design $(DESIGN) --def $$($(1)_DIR)/final/$(DESIGN).def \
	    --readback $$(@D)/readback.rpt || status=1; \
	  python3 $$(STATUS_$(1)_PINS) $$(@D)/$(DESIGN).lef $$($(1)_BASE)/handoff/$(DESIGN).lef || status=1; \
	  $$(if $$($(1)_FAST),python3 fast/handoff_sdc.py --views $$(@D) --design $(DESIGN) || status=1;) } > $$@.new 2>&1; \
	cat $$@.new; test $$$$status -eq 0
	@mv $$@.new $$@
endef

$(foreach key,$(STATUS_KEYS),$(eval $(call status_release,$(key))))
$(foreach key,$(STATUS_KEYS),$(eval $(call status_handoff,$(key))))

.PHONY: status status-configs status-config-checks status-def-compare-test
status: $(foreach key,$(STATUS_KEYS),status-$(key))
status-configs: $(foreach key,$(STATUS_KEYS),status-$(key)-config)

status-config-checks:
	@status=0; \
	for key in $(STATUS_KEYS); do $(MAKE) --no-print-directory status-$$key-config-check || status=1; done; \
	exit $$status

# The DEF comparison fails on a moved cell and on an unlisted net
status-def-compare-test: $(1_0_DIR)/final/$(DESIGN).odb
	@sh status_fix/def_compare_test.sh $(B)/final/$(DESIGN).def $(1_0_DIR)/final/$(DESIGN).def \
	  $(1_0_DIR)/final/rerouted.txt $(STATUS_PINS) build/status_def_compare_test
