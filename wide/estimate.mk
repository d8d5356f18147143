# Read count and macro power estimate of release 3.0

WIDE_READ_COUNT_TEST := $(WIDE_OWN_CHECK_OUT)/read_count_test

.PHONY: wide-read-count wide-read-count-test

# Word and table reads of the workload's pulse train, from the locked case files
wide-read-count:
	@python3 wide/read_count.py --config $(WIDE_CONFIG) --cases tests/cases

# The count on a copy of the cases with one timed line broken must fail
wide-read-count-test:
	@rm -rf $(WIDE_READ_COUNT_TEST)
	@mkdir -p $(WIDE_READ_COUNT_TEST)/cases
	@cp tests/cases/workload_setup.hex tests/cases/workload_timed.hex tests/cases/workload_expect.hex \
	  $(WIDE_READ_COUNT_TEST)/cases/
	@sed -i '10s/^./g/' $(WIDE_READ_COUNT_TEST)/cases/workload_timed.hex
	@python3 wide/read_count.py --config $(WIDE_CONFIG) --cases $(WIDE_READ_COUNT_TEST)/cases \
	  > $(WIDE_READ_COUNT_TEST)/count.txt; status=$$?; \
	  cat $(WIDE_READ_COUNT_TEST)/count.txt; \
	  if [ $$status -ne 0 ] && grep -q "^read_count FAIL: unparsed line 10 of" $(WIDE_READ_COUNT_TEST)/count.txt; then \
	    echo "CHECK read_count_test PASS a broken timed line fails the count"; \
	  else \
	    echo "CHECK read_count_test FAIL the count did not fail on a broken timed line"; exit 1; \
	  fi
