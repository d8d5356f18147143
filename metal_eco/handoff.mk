# Hand-off views of release 2.3, included by metal_eco/metal.mk
# Release 2.2's views and scripts on the ECO's database, with the
# abstract's pins held to release 2.2's.
METAL_HANDOFF := $(M)/handoff
METAL_HANDOFF_SDCS = func $(FAST_FUNC_SDC) func_base fast/func_base.sdc shift fast/shift.sdc
METAL_HANDOFF_ENV = $(METAL_ENV) HANDOFF_DIR=$(METAL_HANDOFF) FAST_MODE_SDCS="$(METAL_HANDOFF_SDCS)"

# Pins and outline must match release 2.2's abstract exactly.
METAL_HANDOFF_REFERENCE := $(S)/handoff/$(DESIGN).lef
$(METAL_HANDOFF_REFERENCE): $(SPARES_HANDOFF)/check.rpt ;

.PHONY: metal-handoff
handoff: metal-handoff
metal-handoff: $(METAL_HANDOFF)/check.rpt

$(METAL_HANDOFF)/check.rpt: $(M)/final/$(DESIGN).gds $(METAL_HANDOFF_REFERENCE) $(FAST_MODE_SDC) \
  flow/handoff.tcl flow/handoff_readback.tcl flow/check_handoff.py \
  fast/handoff.tcl fast/lef_pins.py fast/handoff_sdc.py
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@for view in layout ss ff; do \
	  $(METAL_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log flow/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	@for view in func_base shift readback_func readback_func_base readback_shift; do \
	  $(METAL_HANDOFF_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log fast/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	cp $(M)/final/$(DESIGN).gds $(@D)/$(DESIGN).gds
	$(METAL_ENV) HANDOFF_READBACK=$(@D)/readback.rpt $(PNR_CMD) $(PNR_LOG) $(@D)/readback.log \
	  flow/handoff_readback.tcl > /dev/null 2>&1 || { tail -30 $(@D)/readback.log; exit 1; }

	@status=0; \
	{ python3 flow/check_handoff.py --views $(@D) --design $(DESIGN) --def $(M)/final/$(DESIGN).def \
	    --readback $(@D)/readback.rpt || status=1; \
	  python3 fast/lef_pins.py $(@D)/$(DESIGN).lef $(METAL_HANDOFF_REFERENCE) || status=1; \
	  python3 fast/handoff_sdc.py --views $(@D) --design $(DESIGN) || status=1; } > $@.new 2>&1; \
	cat $@.new; test $$status -eq 0
	@mv $@.new $@
