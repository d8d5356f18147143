# Hand-off views for chip integration, included by the top-level Makefile

HANDOFF := $(B)/handoff
HANDOFF_LAYOUT := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func.sdc
HANDOFF_CORNERS := $(foreach corner,ss ff,$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)

.PHONY: handoff
handoff: $(HANDOFF)/check.rpt

$(HANDOFF)/inputs.sha256: $(B)/final/$(DESIGN).odb flow/handoff.tcl $(BACKEND) $(CONSTRAINTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FUNC_SDC))

# Abstract, netlist and constraints
$(HANDOFF_LAYOUT) &: $(HANDOFF)/inputs.sha256
	HANDOFF_VIEW=layout $(PNR_CMD) $(PNR_LOG) $(HANDOFF)/layout.log flow/handoff.tcl > /dev/null 2>&1 || \
	  { tail -30 $(HANDOFF)/layout.log; exit 1; }

# Parasitics and timing model, one session per corner
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/inputs.sha256
	HANDOFF_VIEW=$* $(PNR_CMD) $(PNR_LOG) $(HANDOFF)/$*.log flow/handoff.tcl > /dev/null 2>&1 || \
	  { tail -30 $(HANDOFF)/$*.log; exit 1; }

$(HANDOFF)/$(DESIGN).gds: $(B)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# Read-back and checks of every view
$(HANDOFF)/check.rpt: $(HANDOFF_LAYOUT) $(HANDOFF_CORNERS) $(HANDOFF)/$(DESIGN).gds flow/handoff_readback.tcl flow/check_handoff.py
	HANDOFF_READBACK=$(HANDOFF)/readback.rpt $(PNR_CMD) $(PNR_LOG) $(HANDOFF)/readback.log \
	  flow/handoff_readback.tcl > /dev/null 2>&1 || { tail -30 $(HANDOFF)/readback.log; exit 1; }
	python3 flow/check_handoff.py --views $(HANDOFF) --design $(DESIGN) --def $(B)/final/$(DESIGN).def \
	  --readback $(HANDOFF)/readback.rpt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
