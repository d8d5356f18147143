# Congestion map of a routed layout database

CONGESTION_DB ?= $(B)/final/$(DESIGN).odb
CONGESTION_OUT ?= $(or $(OWN_CHECK_OUT),build/owncheck)/congestion
CONGESTION_PNG ?= $(CONGESTION_OUT)/congestion.png
CONGESTION_THREADS ?= 4

.PHONY: congestion-map

# The database is no prerequisite, so that a map never rebuilds a layout.
# The old table is removed first, so that a session that dies can't leave
# one behind for the map.
congestion-map: THREADS = $(CONGESTION_THREADS)
congestion-map:
	@mkdir -p $(CONGESTION_OUT)
	@rm -f $(CONGESTION_OUT)/congestion.tsv
	@CONGESTION_DB=$(CONGESTION_DB) CONGESTION_TSV=$(CONGESTION_OUT)/congestion.tsv \
	  $(PNR_CMD) $(PNR_LOG) $(CONGESTION_OUT)/congestion_map.log checks/congestion_map.tcl \
	  > $(CONGESTION_OUT)/stdout.txt 2>&1 || \
	  { tail -5 $(CONGESTION_OUT)/stdout.txt; \
	    echo "CHECK congestion_map FAIL layout session failed (see $(CONGESTION_OUT)/congestion_map.log)"; exit 1; }
	@python3 checks/congestion_map.py $(CONGESTION_OUT)/congestion.tsv --png $(CONGESTION_PNG) \
	  > $(CONGESTION_OUT)/summary.txt; \
	  status=$$?; cat $(CONGESTION_OUT)/summary.txt; exit $$status
