# ----------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Godetia-WOB
# ----------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/wob/wob.mk
include flow/checks.mk
include flow/context.mk
include flow/handoff.mk
include murphi/model.mk
include tools/logs.mk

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

# ======================================================================
# Sign-off
# ======================================================================

# Every level from its sources to GDS, the sign-off command on each, and
# the own checks. The slice's sign-off runs beside the top's layout, and
# the top's own checks beside its sign-off. A step that fails does not stop
# the others that do not need it, and the summary lists every step with
# its result. Only a run in which every step passes exits 0.
SIGNOFF_RUN_CORES ?= 6
SLICE_STEPS = slice-layout:finish slice-checks:level-checks
TOP_STEPS   = top-layout:wob-finish
TOP_CHECKS  = top-floorplan:wob-floorplan-check top-flat-timing:wob-flat top-checks:wob-level-checks \
  scan-shift:scan-shift four-state:four-state handoff:handoff

# make_steps STEP... runs each step's target in turn and logs its result
make_steps = for step in $(1); do \
  name=$${step%%:*}; target=$${step\#*:}; \
  if $(MAKE) $$target > build/signoff/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
  printf "%-18s %s  (make %s, build/signoff/%s.log)\n" $$name $$result $$target $$name | tee -a build/signoff/summary.txt; \
done

# run_signoff LEVEL runs the sign-off command on one level. With
# SIGNOFF_RECORD=1 the top's run writes its figures to runs/signoff.csv,
# which the record check of later runs compares against. SIGNOFF_RELEASE=1
# applies the release bars at every level, under which an open item fails.
run_signoff = signoff run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) $(if $(and $(SIGNOFF_RECORD),$(filter wob,$(1))),--record) \
    $(if $(SIGNOFF_RELEASE),--release) \
    --out build/signoff/$(1) \
    > build/signoff/$(1).log 2>&1; \
  verdict=$$(grep -ho "SIGNOFF [A-Z]*" build/signoff/$(1).log | tail -1); \
  printf "%-18s %s  (build/signoff/%s)\n" signoff-$(1) "$${verdict:-no verdict}" $(1) | tee -a build/signoff/summary.txt

signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/summary.txt
	@$(call make_steps,$(SLICE_STEPS))
	@{ $(call run_signoff,wob_slice); } & { $(call make_steps,$(TOP_STEPS)); }; wait
	@{ $(call run_signoff,wob); } & { $(call make_steps,$(TOP_CHECKS)); }; wait
	@! grep -q "FAIL\|no verdict" build/signoff/summary.txt
