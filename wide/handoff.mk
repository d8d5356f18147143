# Hand-off views of release 3.0
# Release 2.4's views and scripts on the release's database, with the
# abstract's signal pins held to release 2.4's and its supply pins listed.
WIDE_HANDOFF := $(W)/handoff
WIDE_HANDOFF_SDCS = func $(FAST_FUNC_SDC) func_base fast/func_base.sdc shift fast/shift.sdc
WIDE_HANDOFF_ENV = $(WIDE_ENV) HANDOFF_DIR=$(WIDE_HANDOFF) FAST_MODE_SDCS="$(WIDE_HANDOFF_SDCS)"

# Signal pins and outline must match release 2.4's abstract exactly, which
# 2.4's hand-off writes.
WIDE_HANDOFF_REFERENCE := $(GATED_HANDOFF)/$(DESIGN).lef

.PHONY: wide-handoff
handoff: wide-handoff
wide-handoff: $(WIDE_HANDOFF)/check.rpt

$(WIDE_HANDOFF)/check.rpt: $(W)/final/$(DESIGN).gds $(GATED_HANDOFF)/check.rpt $(FAST_MODE_SDC) \
  flow/handoff.tcl flow/handoff_readback.tcl flow/check_handoff.py \
  fast/handoff.tcl fast/lef_pins.py gated/lef_pins.py fast/handoff_sdc.py
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@for view in layout ss ff; do \
	  $(WIDE_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log flow/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	@for view in func_base shift readback_func readback_func_base readback_shift; do \
	  $(WIDE_HANDOFF_ENV) HANDOFF_VIEW=$$view $(PNR_CMD) $(PNR_LOG) $(@D)/$$view.log fast/handoff.tcl > /dev/null 2>&1 || \
	    { tail -30 $(@D)/$$view.log; exit 1; }; \
	done

	cp $(W)/final/$(DESIGN).gds $(@D)/$(DESIGN).gds
	$(WIDE_ENV) HANDOFF_READBACK=$(@D)/readback.rpt $(PNR_CMD) $(PNR_LOG) $(@D)/readback.log \
	  flow/handoff_readback.tcl > /dev/null 2>&1 || { tail -30 $(@D)/readback.log; exit 1; }

	@status=0; \
	{ python3 flow/check_handoff.py --views $(@D) --design $(DESIGN) --def $(W)/final/$(DESIGN).def \
	    --readback $(@D)/readback.rpt || status=1; \
	  python3 gated/lef_pins.py $(@D)/$(DESIGN).lef $(WIDE_HANDOFF_REFERENCE) || status=1; \
	  python3 fast/handoff_sdc.py --views $(@D) --design $(DESIGN) || status=1; } > $@.new 2>&1; \
	cat $@.new; test $$status -eq 0
	@mv $@.new $@
