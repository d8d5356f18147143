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
