# Release 3.0: eight envelope banks
# Release 2.4 with the envelope memory in eight fakeram_256x128 banks in
# place of sixteen fakeram_256x64. Included by the top-level Makefile after
# release 2.4, none of whose stages it changes. The layout's stages are in
# wide/layout.mk.

WIDE := medaka_pgc_wide
W ?= build/$(WIDE)
WIDE_SOURCE := $(W)/source
WIDE_PATCHES ?= wide/rtl.patch
WIDE_BENCH_PATCH := wide/bench.patch
WIDE_CASES := wide/cases
WIDE_DESIGN := $(W)/design.json
WIDE_SYNTH := $(W)/synth/$(DESIGN).v
WIDE_CONFIG := signoff/$(WIDE).toml
WIDE_SIGNOFF_OUT := build/signoff/medaka_pgc-wide
WIDE_OWN_CHECK_OUT := build/owncheck_wide
WIDE_MACROS := fakeram_256x128 fakeram7_128x64
WIDE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WIDE_SOURCE)/design.json"))["files"]))' 2>/dev/null)

.PHONY: wide-source wide-design wide-synth

# Patched source copy: 2.4's patches, 3.0's RTL patch and bench patch, then
# the STATUS fix and its test
wide-source: $(WIDE_SOURCE)/design.json

$(W)/source.sha256: eco/prepare_source.py $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES) $(GATED_BENCH_PATCH) \
  $(WIDE_PATCHES) $(wildcard $(WIDE_BENCH_PATCH)) $(STATUS_PATCHES) design.json $(RTL_FILES) \
  $(wildcard tb/*.sv) $(wildcard tests/cases/*) $(wildcard model/*.py) FORCE
	$(call stamp,)

$(WIDE_SOURCE)/design.json: $(W)/source.sha256
	python3 eco/prepare_source.py --out $(WIDE_SOURCE) $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES) \
	  $(GATED_BENCH_PATCH) $(WIDE_PATCHES) $(wildcard $(WIDE_BENCH_PATCH)) $(STATUS_PATCHES)

# Design file of the release: 2.4's, from 3.0's copy, with 3.0's macros
wide-design: $(WIDE_DESIGN)

$(WIDE_DESIGN): $(WIDE_SOURCE)/design.json fast/design_file.py fast/bench.patch gated/design_file.py wide/design_file.py
	@mkdir -p $(@D)
	python3 fast/design_file.py --source $< --bench-patch fast/bench.patch --out $(@D)
	python3 gated/design_file.py --design $@ --cases $(WIDE_SOURCE)/tests/cases/ \
	  --data $(GATED_CASES) $(wildcard $(WIDE_CASES))
	python3 wide/design_file.py --design $@

# Synthesis of the patched source for 800 ps, with the 1.0 script and 3.0's
# macros
wide-synth: $(WIDE_SYNTH)

$(W)/synth/inputs.sha256: $(WIDE_SOURCE)/design.json $(FAST_MODE_SDC) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(WIDE_RTL); echo '$(FAST_FUNC_SDC) $(WIDE_MACROS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WIDE_SYNTH): $(W)/synth/inputs.sha256
	SYNTH_DIR=$(W)/synth RTL_FILES="$(WIDE_RTL)" FUNC_SDC=$(FAST_FUNC_SDC) MACROS="$(WIDE_MACROS)" \
	  $(SYNTH_CMD) > $(W)/synth/synth.log 2>&1 || { tail -20 $(W)/synth/synth.log; exit 1; }

# Bench of the release
.PHONY: wide-model-test wide-bench wide-ci-bench
wide-model-test: $(WIDE_SOURCE)/design.json
	python3 $(WIDE_SOURCE)/model/test_model.py

wide-bench: $(WIDE_DESIGN)
	signoff run $(WIDE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/wide_bench

# The bench with coverage and mutants, while 3.0's bench patch is not locked
wide-ci-bench: $(WIDE_DESIGN)
	signoff run $(WIDE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/wide_ci_bench

# Bank enable assertion on mutants of one bank's read, merge or write term
.PHONY: wide-enable-assert-test
wide-enable-assert-test: $(WIDE_DESIGN) wide/enable_assert_test.py
	@CHECK_THREADS=$(THREADS) python3 wide/enable_assert_test.py --config $(WIDE_CONFIG) \
	  --scratch $(WIDE_OWN_CHECK_OUT)/enable_assertion

# The same without the assertion must fail
.PHONY: wide-enable-assert-test-bad
wide-enable-assert-test-bad: $(WIDE_DESIGN) wide/enable_assert_test.py
	@if CHECK_THREADS=$(THREADS) python3 wide/enable_assert_test.py --config $(WIDE_CONFIG) --drop-assertion \
	  --scratch $(WIDE_OWN_CHECK_OUT)/enable_assertion_bad; then \
	  echo "CHECK enable_assertion_bad FAIL the test passed without the assertion"; exit 1; \
	else echo "CHECK enable_assertion_bad PASS the test fails without the assertion"; fi

include wide/layout.mk
include wide/checks.mk
include wide/cases.mk
include wide/estimate.mk
include wide/handoff.mk
