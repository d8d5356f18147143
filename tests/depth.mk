# Testbench at queue depths other than the design's

DEPTH_SIM ?= sh tools/depth_sim.sh
DEPTH_OUT ?= build/depth
DEPTH_FLOOR ?= 6
DEPTH_SHORT ?= 5
# The queue_spacing case of queue_full holds seven entries in its burst of
# fires two edges apart, so the second depth of that run is 7.
DEPTH_FULL ?= 7
DEPTH_THREADS ?= 4
DEPTH_SHORT_SIGNATURE = BENCH FAIL (case workload: fire_ready low at edge|workload: STATUS.late set)

.PHONY: depth-check

# The workload passes at the floor and one entry less must refuse a fire or
# move one late. queue_full runs at a second depth beside the design's own.
depth-check:
	@mkdir -p $(DEPTH_OUT)
	@failed=0; \
	for run in workload:$(DEPTH_FLOOR) queue_full:$(DEPTH_FULL); do \
	  test=$${run%%:*}; depth=$${run##*:}; \
	  log=$(DEPTH_OUT)/depth$${depth}_$$test.log; \
	  if $(DEPTH_SIM) $$depth $$test $$log $(DEPTH_THREADS) > /dev/null 2>&1 \
	      && grep -q "^CONFIG .*QUEUE_DEPTH $$depth," $$log \
	      && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "depth $$depth $$test: pass"; \
	  else \
	    echo "depth $$depth $$test: FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	log=$(DEPTH_OUT)/depth$(DEPTH_SHORT)_workload.log; \
	$(DEPTH_SIM) $(DEPTH_SHORT) workload $$log $(DEPTH_THREADS) > /dev/null 2>&1; \
	if [ -f $$log ] && grep -q '^CONFIG .*QUEUE_DEPTH $(DEPTH_SHORT),' $$log \
	    && grep -Eq '$(DEPTH_SHORT_SIGNATURE)' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "depth $(DEPTH_SHORT) workload: refused or late fire, as expected"; \
	else \
	  echo "depth $(DEPTH_SHORT) workload: FAIL, no refused or late fire, see $$log"; failed=1; \
	fi; \
	echo "CHECK depth $$( [ $$failed -eq 0 ] && echo PASS || echo FAIL ) floor $(DEPTH_FLOOR), short $(DEPTH_SHORT), queue_full at $(DEPTH_FULL)"; \
	exit $$failed
