# Hand-off views of release 2.4, included by gated/gated.mk
# Release 2.2's views and scripts on the release's database, with the
# abstract's signal pins held to release 2.2's and its supply pins listed.
GATED_HANDOFF := $(G)/handoff
GATED_HANDOFF_SDCS = func $(FAST_FUNC_SDC) func_base fast/func_base.sdc shift fast/shift.sdc
GATED_HANDOFF_ENV = $(GATED_ENV) HANDOFF_DIR=$(GATED_HANDOFF) FAST_MODE_SDCS="$(GATED_HANDOFF_SDCS)"

# Signal pins and outline must match release 2.2's abstract exactly. The
# reference is made by release 2.2's hand-off (metal_eco/handoff.mk names
# the rule).
GATED_HANDOFF_REFERENCE := $(S)/handoff/$(DESIGN).lef

.PHONY: gated-handoff
handoff: gated-handoff
gated-handoff: $(GATED_HANDOFF)/check.rpt

$(GATED_HANDOFF)/check.rpt: $(G)/final/$(DESIGN).gds $(GATED_HANDOFF_REFERENCE) $(FAST_MODE_SDC) \
  flow/handoff.tcl flow/handoff_readback.tcl flow/check_handoff.py \
  fast/handoff.tcl fast/lef_pins.py gated/lef_pins.py fast/handoff_sdc.py
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@for view in layout ss ff; do \
	  $(GATED_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log flow/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	@for view in func_base shift readback_func readback_func_base readback_shift; do \
	  $(GATED_HANDOFF_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log fast/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	cp $(G)/final/$(DESIGN).gds $(@D)/$(DESIGN).gds
	$(GATED_ENV) HANDOFF_READBACK=$(@D)/readback.rpt $(PNR_CMD) $(PNR_LOG) $(@D)/readback.log \
	  flow/handoff_readback.tcl > /dev/null 2>&1 || { tail -30 $(@D)/readback.log; exit 1; }

	@status=0; \
	{ python3 flow/check_handoff.py --views $(@D) --design $(DESIGN) --def $(G)/final/$(DESIGN).def \
	    --readback $(@D)/readback.rpt || status=1; \
	  python3 gated/lef_pins.py $(@D)/$(DESIGN).lef $(GATED_HANDOFF_REFERENCE) || status=1; \
	  python3 fast/handoff_sdc.py --views $(@D) --design $(DESIGN) || status=1; } > $@.new 2>&1; \
	cat $@.new; test $$status -eq 0
	@mv $@.new $@
