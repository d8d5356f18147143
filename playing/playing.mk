# Power windows and the measurements on the playing basis
# Included by the top-level Makefile after release 2.4.

.PHONY: power-window power-window-test

# Window check of one configuration against its workload run
WINDOW_CONFIG ?= $(GATED_CONFIG)
WINDOW_OUT ?= build/owncheck_window/$(notdir $(basename $(WINDOW_CONFIG)))

power-window:
	@python3 playing/power_window.py --config $(WINDOW_CONFIG) --scratch $(WINDOW_OUT) --check

# The check on a copy of 2.4's configuration whose window starts one
# cycle (800 ps) early must fail
power-window-test:
	@mkdir -p build/owncheck_window/test
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = float(re.search(r"^from_ns = (\S+)", text, re.M).group(1)); print(re.sub(r"^from_ns = \S+", f"from_ns = {start - 0.8:.1f}", text, flags=re.M), end="")' \
	  $(GATED_CONFIG) > build/owncheck_window/test/one_cycle_early.toml
	@python3 playing/power_window.py --config build/owncheck_window/test/one_cycle_early.toml --scratch build/owncheck_window/test \
	  --check > build/owncheck_window/test/check.txt; status=$$?; \
	  cat build/owncheck_window/test/check.txt; \
	  if [ $$status -ne 0 ] && grep -q "^CHECK power_window FAIL" build/owncheck_window/test/check.txt; then \
	    echo "CHECK power_window_test PASS a window one cycle early fails"; \
	  else echo "CHECK power_window_test FAIL a window one cycle early passed"; exit 1; fi

# Every release on the playing basis
# Each release's final database is measured by a configuration of its own
# that make signoff does not run: power by group over its workload's pulse
# train at its own clock, then its stated IR case on both rails at that
# cell power, with the macro figures that its own checks take. Release 2.4
# is measured over the whole run too. The window of each configuration is
# checked against its workload run first, and playing/playing_table.py
# gathers the figures.
.PHONY: playing playing-configs playing-configs-check
PLAYING_JOBS ?= 4
PLAYING_OUT := build/owncheck_playing
PLAYING_KEYS := 1_0 1_1 2_0 2_1 2_2 2_3 2_4 2_4_whole 3_0 3_0_whole

# Configurations, generated and committed
playing-configs:
	python3 playing/playing_configs.py --scratch build/owncheck_window

playing-configs-check:
	@python3 playing/playing_configs.py --scratch build/owncheck_window --check

# One release: KEY, configuration, check settings, prerequisites, the
# configuration whose window its run takes, and its stated-case target if
# not ir-drop
define playing_release
.PHONY: playing-$(1)
playing-$(1): $(4)
	@mkdir -p $(PLAYING_OUT)/$(1)
	@$$(MAKE) --no-print-directory power-window WINDOW_CONFIG=$(5) WINDOW_OUT=$(PLAYING_OUT)/$(1)/window \
	  > $(PLAYING_OUT)/$(1)/window.txt 2>&1; status=$$$$?; cat $(PLAYING_OUT)/$(1)/window.txt; test $$$$status -eq 0
	@rm -rf build/signoff/playing_$(1)
	signoff run $(2) --only power,ir -j $(PLAYING_JOBS) --out build/signoff/playing_$(1) \
	  > $(PLAYING_OUT)/$(1)/signoff.txt 2>&1; tail -1 $(PLAYING_OUT)/$(1)/signoff.txt
	@$$(MAKE) --no-print-directory $(or $(6),ir-drop) $(3) SIGNOFF_OUT=build/signoff/playing_$(1) OWN_CHECK_OUT=$(PLAYING_OUT)/$(1) \
	  > $(PLAYING_OUT)/$(1)/ir_drop.txt 2>&1; grep '^CHECK' $(PLAYING_OUT)/$(1)/ir_drop.txt
endef

$(eval $(call playing_release,1_0,signoff/medaka_pgc_playing.toml,,$(B)/final/$(DESIGN).gds,signoff/medaka_pgc_playing.toml))
$(eval $(call playing_release,1_1,signoff/medaka_pgc_mute_playing.toml,$(ECO_CHECK_SETTINGS),$(ECO_DIR)/final/$(DESIGN).gds $(ECO_SRC)/design.json,signoff/medaka_pgc_mute_playing.toml))
$(eval $(call playing_release,2_0,signoff/medaka_pgc_compact_playing.toml,$(COMPACT_CHECK_SETTINGS),$(C)/final/$(DESIGN).gds $(ECO_SRC)/design.json,signoff/medaka_pgc_compact_playing.toml))
$(eval $(call playing_release,2_1,signoff/medaka_pgc_fast_playing.toml,$(FAST_CHECK_SETTINGS),$(F)/final/$(DESIGN).gds $(FAST_DESIGN),signoff/medaka_pgc_fast_playing.toml))
$(eval $(call playing_release,2_2,signoff/medaka_pgc_spares_playing.toml,$(SPARES_CHECK_SETTINGS),$(S)/final/$(DESIGN).gds $(SPARES_DESIGN),signoff/medaka_pgc_spares_playing.toml))
$(eval $(call playing_release,2_3,signoff/medaka_pgc_metal_playing.toml,$(METAL_CHECK_SETTINGS),$(M)/final/$(DESIGN).gds $(METAL_DESIGN),signoff/medaka_pgc_metal_playing.toml))
$(eval $(call playing_release,2_4,$(GATED_CONFIG),$(GATED_CHECK_SETTINGS),$(G)/final/$(DESIGN).gds $(GATED_DESIGN),$(GATED_CONFIG)))
$(eval $(call playing_release,2_4_whole,signoff/medaka_pgc_gated_whole.toml,$(GATED_CHECK_SETTINGS),$(G)/final/$(DESIGN).gds $(GATED_DESIGN),$(GATED_CONFIG)))
$(eval $(call playing_release,3_0,$(WIDE_CONFIG),WIDE_SIGNOFF_OUT=build/signoff/playing_3_0 WIDE_OWN_CHECK_OUT=$(PLAYING_OUT)/3_0,$(W)/final/$(DESIGN).gds $(WIDE_DESIGN),$(WIDE_CONFIG),wide-ir-drop))
$(eval $(call playing_release,3_0_whole,signoff/medaka_pgc_wide_whole.toml,WIDE_SIGNOFF_OUT=build/signoff/playing_3_0_whole WIDE_OWN_CHECK_OUT=$(PLAYING_OUT)/3_0_whole,$(W)/final/$(DESIGN).gds $(WIDE_DESIGN),$(WIDE_CONFIG),wide-ir-drop))

# The measurements, then the table. A release that misses its stated case
# is a finding of the table, not a failure of the target.
PLAYING_RUN_NAME ?= playing_1
PLAYING_SIGNOFF_ROOT ?= .
PLAYING_SIGNOFF_RUN ?= this checkout's make signoff
playing:
	@$(MAKE) --no-print-directory playing-configs-check
	@status=0; for key in $(PLAYING_KEYS); do $(MAKE) --no-print-directory playing-$$key || status=1; done; \
	python3 playing/playing_table.py --out $(PLAYING_OUT) --run $(PLAYING_RUN_NAME) --keys $(PLAYING_KEYS) \
	  --signoff-root $(PLAYING_SIGNOFF_ROOT) --signoff-run "$(PLAYING_SIGNOFF_RUN)" || status=1; \
	exit $$status
