# Hand-off views of release 2.1, included by fast/fast.mk
# The abstract, netlist, func constraints, parasitics and timing models come
# from the 1.0 script on the grade's database. The constraints of modes
# func_base and shift and the read-back of every mode's constraints come
# from fast/handoff.tcl.

# The 1.0 script writes into handoff/ of the build folder that BUILD_DIR
# names, so the grade's own views must go to the same folder.
FAST_HANDOFF := $(F)/handoff
FAST_HANDOFF_SDCS = func $(FAST_FUNC_SDC) func_base fast/func_base.sdc shift fast/shift.sdc
FAST_HANDOFF_ENV = $(FAST_ENV) HANDOFF_DIR=$(FAST_HANDOFF) FAST_MODE_SDCS="$(FAST_HANDOFF_SDCS)"

# Pins and outline must match release 2.0's abstract exactly.
FAST_HANDOFF_REFERENCE := $(C)/handoff/$(DESIGN).lef
$(FAST_HANDOFF_REFERENCE): $(COMPACT_HANDOFF)/check.rpt ;

.PHONY: fast-handoff
handoff: fast-handoff
fast-handoff: $(FAST_HANDOFF)/check.rpt

$(FAST_HANDOFF)/check.rpt: $(F)/final/$(DESIGN).gds $(FAST_HANDOFF_REFERENCE) $(FAST_MODE_SDC) \
  flow/handoff.tcl flow/handoff_readback.tcl flow/check_handoff.py \
  fast/handoff.tcl fast/lef_pins.py fast/handoff_sdc.py
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@for view in layout ss ff; do \
	  $(FAST_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log flow/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	@for view in func_base shift readback_func readback_func_base readback_shift; do \
	  $(FAST_HANDOFF_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log fast/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	cp $(F)/final/$(DESIGN).gds $(@D)/$(DESIGN).gds
	$(FAST_ENV) HANDOFF_READBACK=$(@D)/readback.rpt $(PNR_CMD) $(PNR_LOG) $(@D)/readback.log \
	  flow/handoff_readback.tcl > /dev/null 2>&1 || { tail -30 $(@D)/readback.log; exit 1; }

	@status=0; \
	{ python3 flow/check_handoff.py --views $(@D) --design $(DESIGN) --def $(F)/final/$(DESIGN).def \
	    --readback $(@D)/readback.rpt || status=1; \
	  python3 fast/lef_pins.py $(@D)/$(DESIGN).lef $(FAST_HANDOFF_REFERENCE) || status=1; \
	  python3 fast/handoff_sdc.py --views $(@D) --design $(DESIGN) || status=1; } > $@.new 2>&1; \
	cat $@.new; test $$status -eq 0
	@mv $@.new $@
