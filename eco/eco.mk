# Release 1.1: the channel mute as a functional ECO on the release 1.0 database
# Included by the top-level Makefile after the 1.0 stages, none of which it
# changes.

ECO := medaka_pgc_mute
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CONFIG := signoff/$(ECO).toml

.PHONY: eco-source

# Patched sources
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.sha256: eco/prepare_source.py $(ECO_PATCHES) design.json $(RTL_FILES) \
  $(wildcard tb/*.sv) $(wildcard tests/cases/*) $(wildcard model/*.py) FORCE
	$(call stamp,)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.sha256
	python3 eco/prepare_source.py --out $(ECO_SRC) $(ECO_PATCHES)
