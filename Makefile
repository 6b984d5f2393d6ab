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

.PHONY: help ci ci-function ci-early ci-tests signoff signoff-verdict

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

CI_DIR   = build/ci
CI_STEPS = ci-tests ci-function ci-flow ci-floorplan-check ci-early
CI_RUNS  = $(addprefix run-,$(CI_STEPS))

.PHONY: ci-floorplan-check $(CI_RUNS)

# Every step runs, each in a make of its own so that its time counts its
# prerequisites too, and CI fails at the end if any step failed. The top is
# synthesized on the slice's committed views, so only the slice's global
# placement is built here.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) SLICE_VIEWS_FROM=committed $(CI_RUNS)
	@echo "ci step times"
	@cat $(CI_DIR)/times.txt
	@passed=$$(grep -c " pass " $(CI_DIR)/times.txt); \
	  echo "ci: $$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	  [ $$passed -eq $(words $(CI_STEPS)) ]

# Steps that read the slice's global placement run in turn after ci-flow,
# which builds it, since each make rewrites the slice's content keys
run-ci-floorplan-check: run-ci-flow
run-ci-early: run-ci-floorplan-check

# One step with its start, end and wall time, and its output in build/ci
$(CI_RUNS): run-%:
	@echo "$*: started $$(date +%T)"
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1 && result=pass || result=FAIL; \
	  end=$$(date +%s); \
	  cat $(CI_DIR)/$*.log; \
	  printf "%-20s %s  %s to %s  %5d s\n" $* $$result "$$(date -d @$$start +%T)" "$$(date -d @$$end +%T)" \
	    $$(( end - start )) | tee -a $(CI_DIR)/times.txt

ci-tests:
	$(PYTHON) -m pytest -q tests/model tests/constraints

# The two levels side by side, the top with two thirds of the cores, since
# its bench and mutants take nearly twice as long as the slice's
SLICE_FUNCTION_CORES = $(shell echo $$(( $(SIGNOFF_CORES) / 3 > 1 ? $(SIGNOFF_CORES) / 3 : 1 )))
TOP_FUNCTION_CORES   = $(shell echo $$(( $(SIGNOFF_CORES) - $(SLICE_FUNCTION_CORES) > 1 ? \
  $(SIGNOFF_CORES) - $(SLICE_FUNCTION_CORES) : 1 )))

# run_function LEVEL,CORES runs one level's function checks, logged in build/signoff
run_function = signoff run signoff/$(1).toml --only lock,design,bench,mutants,coverage -j $(2) \
  --out build/signoff/$(1).function > build/signoff/$(1).function.log 2>&1

ci-function:
	@mkdir -p build/signoff
	{ $(call run_function,wob_slice,$(SLICE_FUNCTION_CORES)); } & slice=$$!; \
	  $(call run_function,wob,$(TOP_FUNCTION_CORES)); top=$$?; \
	  wait $$slice; slice=$$?; \
	  cat build/signoff/wob_slice.function.log build/signoff/wob.function.log; \
	  [ $$slice -eq 0 ] && [ $$top -eq 0 ]

# The two levels' early checks side by side, one core each. The top's
# sign-off configuration names the slice's views in the slice's build
# folder, and its early check times the paths through the slices only where
# it finds them there. With committed views, copies go there when the
# folder has no abstract, and the slice's views key is removed, so that the
# flow writes its own views over them before it uses any.
ci-early: build/wob_slice/global.def
ifeq ($(SLICE_VIEWS_FROM),committed)
	test -e $(SLICE_VIEW_DIR_build)/wob_slice.lef || { mkdir -p $(SLICE_VIEW_DIR_build) && rm -f $(SLICE_DIR)/views.key && \
	  cp $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_VIEW_DIR_build)/; }
else
	$(MAKE) views
endif
	$(MAKE) wob-synth
	@mkdir -p build/signoff
	signoff run signoff/wob_slice.toml --early build/wob_slice/global.def -j 1 --out build/signoff/wob_slice.early \
	  > build/signoff/wob_slice.early.log 2>&1 & slice=$$!; \
	  signoff run signoff/wob.toml --early $(WOB_NETLIST) -j 1 --out build/signoff/wob.early; top=$$?; \
	  wait $$slice; slice=$$?; \
	  cat build/signoff/wob_slice.early.log; \
	  [ $$slice -eq 0 ] && [ $$top -eq 0 ]

ci-floorplan-check: build/wob_slice/global.def
	$(PYTHON) -m pytest -q tests/flow

# ======================================================================
# Sign-off
# ======================================================================

# Every level from its sources to GDS, the sign-off command on each, and
# the own checks. The slice's sign-off runs beside the top's layout, and
# the top's own checks beside its sign-off. A step that fails does not stop
# the others that do not need it, and the summary lists every step with
# its result.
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
# The sign-off command writes the record only in a run of its own, so a
# release run compares its figures with the record instead.
run_signoff = signoff run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) \
    $(if $(SIGNOFF_RELEASE),--release,$(if $(and $(SIGNOFF_RECORD),$(filter wob,$(1))),--record)) \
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
	@$(MAKE) --no-print-directory signoff-verdict

# The run passes only when every step passes and every level reads
# SIGNOFF PASS
SIGNOFF_SUMMARY ?= build/signoff/summary.txt

signoff-verdict:
	@$(PYTHON) scripts/signoff_verdict.py $(SIGNOFF_SUMMARY) --levels $(LEVELS) \
	  --steps $(foreach step,$(SLICE_STEPS) $(TOP_STEPS) $(TOP_CHECKS),$(firstword $(subst :, ,$(step))))
