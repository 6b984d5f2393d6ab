# ----------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Godetia-WOB
# ----------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/wob/wob.mk
include flow/checks.mk
include murphi/model.mk

PYTHON ?= python3
LEVELS  = wob_slice wob

.PHONY: help ci ci-function ci-early ci-tests signoff

help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make model     protocol models (outside CI)"

# ======================================================================
# Continuous integration
# ======================================================================

# Sign-off groups that need only the sources, at each level. Mutants run
# from the first landing whose bench passes; open items are in
# signoff/pending.
SIGNOFF_CORES ?= 12

ci: ci-tests ci-function ci-flow ci-early ci-floorplan-check
	@echo "ci: 5 passed, 0 failed"

ci-tests:
	$(PYTHON) -m pytest -q tests/model tests/constraints

ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	    --out build/signoff/$$level.function || exit 1; \
	done

# The top is synthesized against the slice's routed views, so the slice's
# flow runs to its views first.
ci-early: build/wob_slice/global.def
	$(MAKE) views
	$(MAKE) wob-synth
	signoff run signoff/wob_slice.toml --early build/wob_slice/global.def --out build/signoff/wob_slice.early
	signoff run signoff/wob.toml --early $(WOB_NETLIST) --out build/signoff/wob.early

ci-floorplan-check: build/wob_slice/global.def
	$(PYTHON) -m pytest -q tests/flow
