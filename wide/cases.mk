# Bench case of release 3.0

.PHONY: wide-cases wide-cases-check
wide-cases: $(WIDE_SOURCE)/design.json wide/case_halves.py
	python3 wide/case_halves.py --model $(WIDE_SOURCE)/model --out $(WIDE_CASES)

wide-cases-check: $(WIDE_SOURCE)/design.json wide/case_halves.py
	@rm -rf $(W)/cases && mkdir -p $(W)/cases
	@python3 wide/case_halves.py --model $(WIDE_SOURCE)/model --out $(W)/cases > $(W)/cases/generate.log 2>&1 || \
	  { cat $(W)/cases/generate.log; echo "CHECK generated FAIL wide/case_halves.py did not run"; exit 1; }
	@if diff -r -q $(WIDE_CASES) $(W)/cases/ -x generate.log > /dev/null; then \
	  echo "CHECK generated PASS $(WIDE_CASES) equals the case just generated"; \
	else echo "CHECK generated FAIL $(WIDE_CASES) differs from $(W)/cases (make wide-cases)"; exit 1; fi
