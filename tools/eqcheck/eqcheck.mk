# Equivalence of a netlist with the RTL, included by the Makefile

EQUIV_NETLIST ?= build/medaka_pgc/synth/medaka_pgc.v
EQUIV_STAGES ?= build/medaka_pgc/synth/stages
EQUIV_DIR ?= build/medaka_pgc/equiv

.PHONY: equiv
equiv:
	THREADS=$(or $(THREADS),4) tools/eqcheck/run.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_STAGES)

# Proof that two synthesized netlists are equal, register by register
NETLIST_EQUIV_CMD = bash tools/eqcheck/compare_netlists.sh
