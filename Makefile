# Medaka-PGC build

DESIGN := medaka_pgc
export BUILD_DIR := build/$(DESIGN)
B := $(BUILD_DIR)

# Thread count of synthesis and layout, pinned for repeatable results
export THREADS ?= 8

include flow/config.mk
include tools/tools.mk

export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FUNC_SDC ?= constraints/func.sdc
export SYNTH_DIR := $(B)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

CONSTRAINTS := $(FUNC_SDC) $(wildcard constraints/common.sdc)
FLOW_COMMON := flow/common.tcl flow/config.mk tools/tools.mk

.PHONY: all synth floorplan pdn scan global-place place ci-flow check-placed picture FORCE
.DELETE_ON_ERROR:

all: place picture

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
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	$(call stamp,$(STAGE_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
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

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),))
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
