# Own checks of release 3.0
# Release 2.4's own checks on 3.0's final database, with its ten macros.
# Only the final netlist is built here. The checks read the layout and the
# sign-off run as they stand, and a missing file fails its check.

WIDE_RUN_NAME ?= wide_4
WIDE_LANE_TABLE := doc/lane_offsets_3_0.rst
WIDE_LANE_INPUTS = $(GATED_LANE_INPUTS) $(WIDE_LAYOUT_INPUTS)
WIDE_FINAL := $(W)/final/$(DESIGN)
WIDE_NETLIST ?= $(WIDE_FINAL).v

# Macros
WIDE_BANK_MASTER ?= fakeram_256x128
WIDE_BANKS ?= 8
WIDE_TABLE_MASTER := fakeram7_128x64
WIDE_MACRO_COUNT ?= 10

# Stated IR case
# The stated figures are for 256x64 banks, so each 256x128 bank counts as
# two of them. The bank being read draws 2 x 2.5 mW, because a read fetches
# all 128 bits, each idle bank 2 x 0.3 mW and each table 1.5 mW, all at
# 1.25 times the stated 1.0 GHz figures (15.25 mW in all).
WIDE_BANK_READ_MW ?= 6.25
WIDE_BANK_IDLE_MW ?= 0.75
WIDE_TABLE_MW ?= 1.875

# Settings of the checks
WIDE_CHECK_SETTINGS = $(GATED_CHECK_SETTINGS) BUILD_DIR=$(W) SIGNOFF_OUT=$(WIDE_SIGNOFF_OUT) \
  OWN_CHECK_OUT=$(WIDE_OWN_CHECK_OUT) SYNTH_NETLIST=$(WIDE_SYNTH) MACROS="$(WIDE_MACROS)" RUN_NAME=$(WIDE_RUN_NAME) \
  LANE_TABLE=$(WIDE_LANE_TABLE) LANE_INPUTS="$(WIDE_LANE_INPUTS)" \
  RESET_XCHECK_ARGS="--design $(WIDE_DESIGN) --bench $(WIDE_SOURCE)/tb/reset_xcheck_tb.sv --netlist $(WIDE_NETLIST)" \
  SCAN_SHIFT_ARGS="--chains $(W)/global_place/scan_chains.tsv"

.PHONY: wide-signoff wide-own-checks wide-lane-table wide-duty-base wide-clock-tree wide-bank-block \
  wide-bank-block-test wide-ir-drop wide-ir-drop-test wide-fences wide-spare-check wide-decap-check wide-gate-check \
  wide-gate-check-test wide-check-tests

# Sign-off of the release
# The sign-off run of its configuration, then 2.4's own checks on its
# database and the bank block, each check on its own line.
wide-signoff: wide
	@status=0; \
	signoff run $(WIDE_CONFIG) -j $(THREADS) --out $(WIDE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory wide-own-checks || status=1; \
	exit $$status

wide-own-checks: $(WIDE_NETLIST)
	@status=0; \
	for check in reset-xcheck scan-shift lane-offsets clock-duty wide-clock-tree floorplan-check wide-ir-drop clock-slew \
	  wide-duty-base lane-table-check; do \
	  $(MAKE) --no-print-directory $$check $(WIDE_CHECK_SETTINGS) || status=1; \
	done; \
	for check in wide-bank-block wide-fences wide-spare-check wide-decap-check wide-gate-check wide-cases-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory power-window WINDOW_CONFIG=$(WIDE_CONFIG) WINDOW_OUT=$(WIDE_OWN_CHECK_OUT)/power_window \
	  || status=1; \
	exit $$status

wide-lane-table:
	$(MAKE) --no-print-directory lane-table $(WIDE_CHECK_SETTINGS)

# Duty cycle of the forwarded clocks at 1,000 ps
wide-duty-base:
	@$(MAKE) --no-print-directory clock-duty $(WIDE_CHECK_SETTINGS) FUNC_SDC=fast/func_base.sdc \
	  OWN_CHECK_OUT=$(WIDE_OWN_CHECK_OUT)/func_base

# Clock tree over every sink, the macro clock pins behind their gates
wide-clock-tree: THREADS = $(CHECK_THREADS)
wide-clock-tree:
	@$(WIDE_ENV) SIGNOFF_OUT=$(WIDE_SIGNOFF_OUT) CHECK_SCRATCH=$(WIDE_OWN_CHECK_OUT) \
	  python3 checks/clock_tree.py --db $(WIDE_FINAL).odb --stage final --srams $(WIDE_MACRO_COUNT)

# Bank block against release 2.4's columns, and the check on broken copies
wide-bank-block:
	@python3 wide/bank_block.py $(G)/final/$(DESIGN).def $(WIDE_FINAL).def --master $(WIDE_BANK_MASTER) \
	  --banks $(WIDE_BANKS) --top $(WIDE_BLOCK_TOP_MAX)

wide-bank-block-test:
	@wide/bank_block_test.sh $(G)/final/$(DESIGN).def $(WIDE_FINAL).def $(WIDE_OWN_CHECK_OUT)/bank_block_test

# Stated IR case on both rails, at the cell power of the sign-off run
# The figures and the bank macro come in the session's environment, so
# that the test below can run the same session with others.
WIDE_IR_SETTINGS = CHECK_SUPPLY_V=0.7 CHECK_IR_PCT=3 CHECK_BUMP_PITCH=50.0 \
  CHECK_BANK_MASTER=$(WIDE_BANK_MASTER) CHECK_BANKS=$(WIDE_BANKS) CHECK_TABLE_MASTER=$(WIDE_TABLE_MASTER) \
  CHECK_BANK_READ_MW=$(WIDE_BANK_READ_MW) CHECK_BANK_IDLE_MW=$(WIDE_BANK_IDLE_MW) CHECK_TABLE_MW=$(WIDE_TABLE_MW) \
  CHECK_DB=$(WIDE_FINAL).odb CHECK_POWER=$(WIDE_SIGNOFF_OUT)/power/instances.tsv

# Arguments: the output folder, then settings that replace those above
define wide_ir_drop
	@mkdir -p $(1)
	@$(WIDE_ENV) $(WIDE_IR_SETTINGS) CHECK_OUT_DIR=$(1) $(2) \
	  $(PNR_CMD) $(PNR_LOG) $(1)/ir_drop.log wide/ir_drop.tcl > $(1)/stdout.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(CHECK|VDD|VSS)' $(1)/stdout.txt; \
	  grep -q '^CHECK ir_drop ' $(1)/stdout.txt || \
	    echo "CHECK ir_drop FAIL did not run (exit $$status, see $(1)/ir_drop.log)"; \
	  grep -q '^CHECK ir_drop PASS' $(1)/stdout.txt && test $$status -eq 0
endef

wide-ir-drop: THREADS = $(CHECK_THREADS)
wide-ir-drop:
	$(call wide_ir_drop,$(WIDE_OWN_CHECK_OUT)/ir_drop,)

# The session must refuse a layout whose banks it cannot map: 3.0's
# database taken as one of 256x64 banks, and as one of one bank more.
WIDE_IR_TEST_OUT := $(WIDE_OWN_CHECK_OUT)/ir_drop_test
wide-ir-drop-test: THREADS = $(CHECK_THREADS)
wide-ir-drop-test:
	@mkdir -p $(WIDE_IR_TEST_OUT)
	@status=0; \
	for case in master count; do \
	  case $$case in \
	    master) settings=CHECK_BANK_MASTER=fakeram_256x64; reason="no stated figure for $(WIDE_BANKS) macros" ;; \
	    count) settings=CHECK_BANKS=$$(($(WIDE_BANKS) + 1)); reason="not $$(($(WIDE_BANKS) + 1))" ;; \
	  esac; \
	  $(MAKE) --no-print-directory wide-ir-drop-case IR_CASE=$$case IR_CASE_SETTINGS=$$settings \
	    > $(WIDE_IR_TEST_OUT)/$$case.txt 2>&1 && status=1; \
	  cat $(WIDE_IR_TEST_OUT)/$$case.txt; \
	  grep '^CHECK ir_drop FAIL cannot run' $(WIDE_IR_TEST_OUT)/$$case.txt | grep -qF "$$reason" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "CHECK ir_drop_test PASS both layouts that cannot be mapped fail"; \
	else echo "CHECK ir_drop_test FAIL a layout that cannot be mapped did not fail for its reason"; exit 1; fi

.PHONY: wide-ir-drop-case
wide-ir-drop-case:
	$(call wide_ir_drop,$(WIDE_IR_TEST_OUT)/$(IR_CASE),$(IR_CASE_SETTINGS))

# Fence structure against release 1.0's final layout
wide-fences:
	@python3 checks/fence_structure.py $(B)/final/$(DESIGN).def $(WIDE_FINAL).def

# Spare and decap checks, with release 2.2's scripts
wide-spare-check:
	@mkdir -p $(WIDE_OWN_CHECK_OUT)/spares
	@$(WIDE_ENV) CHECK_DB=$(WIDE_FINAL).odb SPARE_CHAINS=$(W)/global_place/scan_chains.tsv \
	  SPARE_CHECK_BEFORE_TREE=0 CHECK_SCRATCH=$(WIDE_OWN_CHECK_OUT) \
	  $(PNR_CMD) $(PNR_LOG) $(WIDE_OWN_CHECK_OUT)/spares/spares.log wide/spare_check.tcl \
	  > $(WIDE_OWN_CHECK_OUT)/spares/stdout.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(CHECK|fail:|  )' $(WIDE_OWN_CHECK_OUT)/spares/stdout.txt; \
	  grep -q '^CHECK spares ' $(WIDE_OWN_CHECK_OUT)/spares/stdout.txt || \
	    echo "CHECK spares FAIL did not run (exit $$status, see $(WIDE_OWN_CHECK_OUT)/spares/spares.log)"; \
	  grep -q '^CHECK spares PASS' $(WIDE_OWN_CHECK_OUT)/spares/stdout.txt && test $$status -eq 0

wide-decap-check:
	@mkdir -p $(WIDE_OWN_CHECK_OUT)/decap
	@$(WIDE_REGION_RUN) spares/decap_check.py --def $(WIDE_FINAL).def \
	  --floorplan-def $(W)/floorplan/$(DESIGN).def --caps spares/decap_cap.tsv \
	  --power $(WIDE_SIGNOFF_OUT)/power/instances.tsv --vdd 0.7 --clock-ghz 1.25 \
	  --out $(WIDE_OWN_CHECK_OUT)/decap/decap.rpt

# Gate structure of the final netlist, and the check on broken copies of it
WIDE_GATE_MASTERS = $(WIDE_BANK_MASTER)=$(WIDE_BANKS) $(WIDE_TABLE_MASTER)=2

wide-gate-check: $(WIDE_NETLIST)
	@mkdir -p $(WIDE_OWN_CHECK_OUT)/gates
	@python3 wide/gate_check.py $< --masters $(WIDE_GATE_MASTERS) --out $(WIDE_OWN_CHECK_OUT)/gates/gates.tsv

wide-gate-check-test: $(WIDE_NETLIST)
	@wide/gate_check_test.sh $< $(WIDE_OWN_CHECK_OUT)/gate_check_test

# The release's own checks on their broken inputs
wide-check-tests:
	@status=0; \
	for test in wide-gate-check-test wide-bank-block-test wide-ir-drop-test; do \
	  $(MAKE) --no-print-directory $$test || status=1; \
	done; \
	exit $$status
