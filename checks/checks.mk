# Medaka-PGC's own sign-off checks, included by the top-level Makefile
# Each check prints one line, CHECK NAME PASS|FAIL FIGURE, and fails make on
# FAIL or when it cannot run.

include tools/checks.mk

OWN_CHECKS := reset-xcheck scan-shift lane-offsets clock-duty clock-tree floorplan-check ir-drop clock-slew
OWN_CHECK_OUT ?= build/owncheck

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; \
	done; \
	exit $$failed

# Threads of the checks' tool sessions
CHECK_THREADS ?= 4
$(OWN_CHECKS): THREADS = $(CHECK_THREADS)
export CHECK_THREADS
export CHECK_SIM
export CHECK_SCRATCH = $(OWN_CHECK_OUT)
export CHECK_PNR = $(PNR_CMD) $(PNR_LOG)

# Outputs of the last full sign-off run, when there is one
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
export SIGNOFF_OUT

# Functional checks
# A later release passes its own design file, bench and chain list.
RESET_XCHECK_ARGS ?=
SCAN_SHIFT_ARGS ?=

reset-xcheck:
	@python3 checks/reset_xcheck.py --scratch $(OWN_CHECK_OUT)/reset_xcheck $(RESET_XCHECK_ARGS)

scan-shift:
	@python3 checks/scan_shift.py --scratch $(OWN_CHECK_OUT)/scan_shift $(SCAN_SHIFT_ARGS)

# Timing checks of the latest layout, one corner per session
# The per-lane table's header names the last commit of the layout's inputs.
LANE_INPUTS ?= rtl constraints flow design.json tools/synth.tcl tools/tools.mk tools/gds.mk

lane-offsets:
	@python3 checks/lane_offsets.py --report $(OWN_CHECK_OUT)/lane_offsets/lane_offsets.rst \
	  --timed $(SIGNOFF_OUT) --run $(RUN_NAME) --inputs $(LANE_INPUTS)

clock-duty:
	@python3 checks/clock_duty.py

clock-tree:
	@python3 checks/clock_tree.py

CLOCK_SLEW_ARGS ?=

clock-slew:
	@python3 checks/clock_slew.py $(CLOCK_SLEW_ARGS)

# Layout checks
# A session that ends without its CHECK line could not run, which fails.
define layout_check
	@mkdir -p $(OWN_CHECK_OUT)/$(1)
	@$(CHECK_PNR) $(OWN_CHECK_OUT)/$(1)/$(1).log checks/$(1).tcl > $(OWN_CHECK_OUT)/$(1)/stdout.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(CHECK|fail:|VDD|VSS)' $(OWN_CHECK_OUT)/$(1)/stdout.txt; \
	  grep -q '^CHECK $(1) ' $(OWN_CHECK_OUT)/$(1)/stdout.txt || \
	    echo "CHECK $(1) FAIL did not run (exit $$status, see $(OWN_CHECK_OUT)/$(1)/$(1).log)"; \
	  grep -q '^CHECK $(1) PASS' $(OWN_CHECK_OUT)/$(1)/stdout.txt && test $$status -eq 0
endef

floorplan-check: export CHECK_SLVT_PCT = 32
floorplan-check:
	$(call layout_check,floorplan)

# Stated case of the specification's power grid section
ir-drop: export CHECK_SUPPLY_V = 0.7
ir-drop: export CHECK_IR_PCT = 3
ir-drop: export CHECK_BANK_READ_MW = 2.5
ir-drop: export CHECK_BANK_IDLE_MW = 0.3
ir-drop: export CHECK_TABLE_MW = 1.5
ir-drop: export CHECK_CELL_MW = 25
ir-drop: export CHECK_BUMP_PITCH = 50.0
ir-drop: export CHECK_OUT_DIR = $(OWN_CHECK_OUT)/ir_drop
ir-drop: export CHECK_POWER = $(firstword $(wildcard $(SIGNOFF_OUT)/power/instances.tsv))
ir-drop:
	$(call layout_check,ir_drop)
