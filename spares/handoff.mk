# Hand-off views of release 2.2, included by spares/spares.mk
# Release 2.1's views and scripts (fast/handoff.mk) on the release's
# database, with the abstract's pins held to release 2.1's.
SPARES_HANDOFF := $(S)/handoff
SPARES_HANDOFF_SDCS = func $(FAST_FUNC_SDC) func_base fast/func_base.sdc shift fast/shift.sdc
SPARES_HANDOFF_ENV = $(SPARES_ENV) HANDOFF_DIR=$(SPARES_HANDOFF) FAST_MODE_SDCS="$(SPARES_HANDOFF_SDCS)"

# Pins and outline must match release 2.1's abstract exactly.
SPARES_HANDOFF_REFERENCE := $(F)/handoff/$(DESIGN).lef
$(SPARES_HANDOFF_REFERENCE): $(FAST_HANDOFF)/check.rpt ;

.PHONY: spares-handoff
handoff: spares-handoff
spares-handoff: $(SPARES_HANDOFF)/check.rpt

$(SPARES_HANDOFF)/check.rpt: $(S)/final/$(DESIGN).gds $(SPARES_HANDOFF_REFERENCE) $(FAST_MODE_SDC) \
  flow/handoff.tcl flow/handoff_readback.tcl flow/check_handoff.py \
  fast/handoff.tcl fast/lef_pins.py fast/handoff_sdc.py
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@for view in layout ss ff; do \
	  $(SPARES_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log flow/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	@for view in func_base shift readback_func readback_func_base readback_shift; do \
	  $(SPARES_HANDOFF_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log fast/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	cp $(S)/final/$(DESIGN).gds $(@D)/$(DESIGN).gds
	$(SPARES_ENV) HANDOFF_READBACK=$(@D)/readback.rpt $(PNR_CMD) $(PNR_LOG) $(@D)/readback.log \
	  flow/handoff_readback.tcl > /dev/null 2>&1 || { tail -30 $(@D)/readback.log; exit 1; }

	@status=0; \
	{ python3 flow/check_handoff.py --views $(@D) --design $(DESIGN) --def $(S)/final/$(DESIGN).def \
	    --readback $(@D)/readback.rpt || status=1; \
	  python3 fast/lef_pins.py $(@D)/$(DESIGN).lef $(SPARES_HANDOFF_REFERENCE) || status=1; \
	  python3 fast/handoff_sdc.py --views $(@D) --design $(DESIGN) || status=1; } > $@.new 2>&1; \
	cat $@.new; test $$status -eq 0
	@mv $@.new $@
