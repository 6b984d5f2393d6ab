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

# Sign-off configurations: the two levels, and the top with the
# response-port reset ECO, which is the top that is handed off
LEVELS      = wob_slice wob
ECO_CONFIGS = wob_response_ready
CONFIGS     = $(LEVELS) $(ECO_CONFIGS)
# The frozen design's slice, without its clock mend stage, which the frozen
# top's sign-off needs signed off as its lower level. Its RTL and bench are
# the slice's, so CI runs their checks once, as wob_slice.
FROZEN_CONFIGS = wob_slice_frozen

.PHONY: help ci ci-function ci-early ci-tests signoff signoff-verdict

help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make model     protocol models (outside CI)"
	@echo "make response-ready-wob-layout   the response-port reset ECO to GDS and views"
	@echo "make signoff-response-ready      that ECO's sign-off alone"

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

# The three configurations side by side, each top with three eighths of
# the cores, since a top's bench and mutants take nearly twice as long as
# the slice's
SLICE_FUNCTION_CORES = $(shell echo $$(( $(SIGNOFF_CORES) / 4 > 1 ? $(SIGNOFF_CORES) / 4 : 1 )))
TOP_FUNCTION_CORES   = $(shell echo $$(( ($(SIGNOFF_CORES) - $(SLICE_FUNCTION_CORES)) / 2 > 1 ? \
  ($(SIGNOFF_CORES) - $(SLICE_FUNCTION_CORES)) / 2 : 1 )))

# run_function CONFIG,CORES runs one configuration's function checks,
# logged in build/signoff
run_function = signoff run signoff/$(1).toml --only lock,design,bench,mutants,coverage -j $(2) \
  --out build/signoff/$(1).function > build/signoff/$(1).function.log 2>&1

# The ECO's function checks read its patched copy of the sources
ci-function:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory response-ready-wob-eco-source
	{ $(call run_function,wob_slice,$(SLICE_FUNCTION_CORES)); } & slice=$$!; \
	  { $(call run_function,wob_response_ready,$(TOP_FUNCTION_CORES)); } & eco=$$!; \
	  $(call run_function,wob,$(TOP_FUNCTION_CORES)); top=$$?; \
	  wait $$slice; slice=$$?; \
	  wait $$eco; eco=$$?; \
	  cat $(foreach config,$(CONFIGS),build/signoff/$(config).function.log); \
	  [ $$slice -eq 0 ] && [ $$top -eq 0 ] && [ $$eco -eq 0 ]

# The early checks side by side, one core each, the ECO's on the
# netlist of its patched RTL. The tops' sign-off configurations name the
# slice's views in a build folder, the frozen top's in that of the frozen
# slice and the ECO's in the slice's own, and their early checks time the
# paths through the slices only where they find them there. With committed
# views, copies go there when a folder has no abstract, and its views key
# is removed, so that the flow writes its own views over them before it
# uses any.
ci-early: build/wob_slice/global.def
ifeq ($(SLICE_VIEWS_FROM),committed)
	test -e $(SLICE_VIEW_DIR_build)/wob_slice.lef || { mkdir -p $(SLICE_VIEW_DIR_build) && rm -f $(SLICE_DIR)/views.key && \
	  cp $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_VIEW_DIR_build)/; }
	test -e $(SLICE_FROZEN_BUILD)/views/wob_slice.lef || { mkdir -p $(SLICE_FROZEN_BUILD)/views && \
	  rm -f $(SLICE_FROZEN_BUILD)/views.key && cp $(SLICE_FROZEN_DIR)/wob_slice*.l* $(SLICE_FROZEN_BUILD)/views/; }
else
	$(MAKE) views slice-frozen-views
endif
	$(MAKE) wob-synth response-ready-wob-synth
	@mkdir -p build/signoff
	signoff run signoff/wob_slice.toml --early build/wob_slice/global.def -j 1 --out build/signoff/wob_slice.early \
	  > build/signoff/wob_slice.early.log 2>&1 & slice=$$!; \
	  signoff run signoff/wob_response_ready.toml --early $(WOB_ECO_BUILD_response_ready)/synth/wob.v -j 1 \
	    --out build/signoff/wob_response_ready.early > build/signoff/wob_response_ready.early.log 2>&1 & eco=$$!; \
	  signoff run signoff/wob.toml --early $(WOB_NETLIST) -j 1 --out build/signoff/wob.early; top=$$?; \
	  wait $$slice; slice=$$?; \
	  wait $$eco; eco=$$?; \
	  cat build/signoff/wob_slice.early.log build/signoff/wob_response_ready.early.log; \
	  [ $$slice -eq 0 ] && [ $$top -eq 0 ] && [ $$eco -eq 0 ]

ci-floorplan-check: build/wob_slice/global.def
	$(PYTHON) -m pytest -q tests/flow

# ======================================================================
# Sign-off
# ======================================================================

# Every level from its sources to GDS, the ECO from the frozen top's
# routed database, the sign-off command on each configuration, and the own
# checks. The slice's sign-off runs beside the top's layout and the ECO,
# and the own checks beside the two tops' sign-offs. The own checks of the
# top run on the ECO's database, which is the one handed off, and its
# floorplan check on the frozen placement. The frozen design's slice, the
# slice without its clock mend stage, is built after the slice, its views
# must equal the ones the frozen top was laid out on, and it is signed off
# beside the slice, since the frozen top's sign-off needs it. A step that fails does not stop
# the others that do not need it, and the summary lists every step with
# its result. The line-end checks measure the GDS of each level and of the
# ECO.
SIGNOFF_RUN_CORES ?= 6
SLICE_STEPS = slice-layout:finish slice-checks:level-checks slice-line-end:line-end-check-wob_slice \
  slice-frozen-views:slice-frozen-views
TOP_STEPS   = top-layout:wob-finish eco-layout:response-ready-wob-layout
TOP_CHECKS  = top-floorplan:wob-floorplan-check top-line-end:line-end-check-wob \
  eco-line-end:response-ready-line-end-check-wob top-flat-timing:response-ready-wob-flat \
  top-checks:response-ready-wob-level-checks scan-shift:response-ready-scan-shift \
  four-state:response-ready-four-state handoff:handoff

# make_steps STEP... runs each step's target in turn and logs its result
make_steps = for step in $(1); do \
  name=$${step%%:*}; target=$${step\#*:}; \
  if $(MAKE) $$target > build/signoff/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
  printf "%-18s %s  (make %s, build/signoff/%s.log)\n" $$name $$result $$target $$name | tee -a build/signoff/summary.txt; \
done

# run_signoff CONFIG runs the sign-off command on one configuration. With
# SIGNOFF_RECORD=1 the tops' runs and the frozen slice's write their
# figures to runs/signoff.csv,
# which the record check of later runs compares against. SIGNOFF_RELEASE=1
# applies the release bars at every level, under which an open item fails.
# The sign-off command writes the record only in a run of its own, so a
# release run compares its figures with the record instead.
run_signoff = signoff run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) \
    $(if $(SIGNOFF_RELEASE),--release,$(if $(and $(SIGNOFF_RECORD),$(filter wob $(ECO_CONFIGS) $(FROZEN_CONFIGS),$(1))),--record)) \
    --out build/signoff/$(1) \
    > build/signoff/$(1).log 2>&1; \
  verdict=$$(grep -ho "SIGNOFF [A-Z]*" build/signoff/$(1).log | tail -1); \
  printf "%-18s %s  (build/signoff/%s)\n" signoff-$(1) "$${verdict:-no verdict}" $(1) | tee -a build/signoff/summary.txt

signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/summary.txt
	@$(call make_steps,$(SLICE_STEPS))
	@{ $(call run_signoff,wob_slice); } & { $(call run_signoff,wob_slice_frozen); } & \
	  { $(call make_steps,$(TOP_STEPS)); }; wait
	@{ $(call run_signoff,wob); } & { $(call run_signoff,wob_response_ready); } & \
	  { $(call make_steps,$(TOP_CHECKS)); }; wait
	@$(call make_steps,$(PENDING_STEPS))
	@$(MAKE) --no-print-directory signoff-verdict

# A pending row that covers a slew check names exactly the pins that fail
# under it, in each configuration's sign-off and in the flat clock
# transition check on the ECO's layout, so that a new failure under the
# same key cannot pass as the listed one
PENDING_STEPS = pending-pins:pending-pins-check

.PHONY: pending-pins-check
pending-pins-check:
	$(PYTHON) scripts/pending_pins.py --pending signoff/pending \
	  --signoff $(foreach config,$(CONFIGS) $(FROZEN_CONFIGS),$(config)=build/signoff/$(config)) \
	  --own top-clock-transition=$(WOB_ECO_BUILD_response_ready)/flat/func.slow.electrical.rpt:$(CLOCK_TRANSITION_LIMIT)

# The ECO's layout and sign-off alone
.PHONY: signoff-response-ready
signoff-response-ready:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory response-ready-wob-layout
	signoff run signoff/wob_response_ready.toml -j $(SIGNOFF_RUN_CORES) --out build/signoff/wob_response_ready

# The run passes only when every step passes and every configuration
# reads SIGNOFF PASS
SIGNOFF_SUMMARY ?= build/signoff/summary.txt

signoff-verdict:
	@$(PYTHON) scripts/signoff_verdict.py $(SIGNOFF_SUMMARY) --levels $(CONFIGS) $(FROZEN_CONFIGS) \
	  --steps $(foreach step,$(SLICE_STEPS) $(TOP_STEPS) $(TOP_CHECKS) $(PENDING_STEPS),$(firstword $(subst :, ,$(step))))
