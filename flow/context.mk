# ----------------------------------------------------------------------
# context.mk  Slice timing under the top's wires
# ----------------------------------------------------------------------

ifndef FLOW_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

.PHONY: context-timing context-fixture

# ======================================================================
# Settings
# ======================================================================

# The newer of the top's routed and final DEF. Neither is a prerequisite,
# so that make never reruns the top or the slice from here.
CONTEXT_DEF      ?= $(firstword $(shell ls -t build/wob/final.def build/wob/route.def 2>/dev/null))
CONTEXT_DIR      ?= build/context
CONTEXT_SLICES   ?= u_slice0 u_slice1 u_slice2 u_slice3
CONTEXT_CORNERS  ?= slow fast
CONTEXT_MODE     ?= func
CONTEXT_MIN_SLACK ?= 0
CONTEXT_THREADS   = 4

CONTEXT_ENV = DESIGN=wob_slice BUILD_DIR=build/wob_slice SDC_FILE=constraints/wob_slice.sdc \
  MACRO_SLOW_LIBS="$(foreach macro,$(MACRO_NAMES_wob_slice),$(KIT_LIB_DIR)/$(macro).lib)" \
  SIGNOFF_MODE=$(CONTEXT_MODE) CONTEXT_DEF=$(CONTEXT_DEF) CONTEXT_DIR=$(CONTEXT_DIR) \
  CONTEXT_MIN_SLACK=$(CONTEXT_MIN_SLACK) FLOW_THREADS=$(CONTEXT_THREADS) \
  CONTEXT_PIN_MARGIN=$(ABSTRACT_EXACT_BAND)

# ======================================================================
# Check
# ======================================================================

# Each slice instance and corner runs in a session of its own, with setup
# checked at the slow corner and hold at the fast one. Every run goes
# ahead, and any failure fails the target.
context-timing: FLOW_THREADS = $(CONTEXT_THREADS)
context-timing:
	@test -n "$(CONTEXT_DEF)" || { echo "context: no routed DEF of the top in build/wob"; exit 1; }
	@mkdir -p $(CONTEXT_DIR)
	@rm -f $(CONTEXT_DIR)/summary.txt
	@echo "context: top wiring from $(CONTEXT_DEF)" | tee $(CONTEXT_DIR)/summary.txt
	@failed=0; \
	for slice in $(CONTEXT_SLICES); do \
	  for corner in $(CONTEXT_CORNERS); do \
	    run=$$slice.$(CONTEXT_MODE).$$corner; \
	    if $(CONTEXT_ENV) CONTEXT_INSTANCE=$$slice CONTEXT_CORNER=$$corner \
	         $(LAYOUT) scripts/slice_context_timing.tcl > $(CONTEXT_DIR)/$$run.log 2>&1; \
	    then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    grep -h "^CONTEXT\|^FLOW-FAIL" $(CONTEXT_DIR)/$$run.log | tee -a $(CONTEXT_DIR)/summary.txt; \
	    grep -q "^FLOW-FAIL" $(CONTEXT_DIR)/$$run.log || [ $$result = pass ] || tail -5 $(CONTEXT_DIR)/$$run.log; \
	    printf "context %-9s %-4s %s  (%s/%s.log)\n" $$slice $$corner $$result $(CONTEXT_DIR) $$run \
	      | tee -a $(CONTEXT_DIR)/summary.txt; \
	  done; \
	done; \
	test $$failed -eq 0

# ======================================================================
# Synthetic context
# ======================================================================

# Wires one track beside the slice's clock nets, on free tracks only, at
# the slice positions of a placed top. The normal case takes every second
# clock segment on one side. The tight case takes both sides of every
# segment and M7 over each M5 one, and is meant to fail.
CONTEXT_PLACED ?= build/wob/place.def
CONTEXT_FIXTURE = $(CONTEXT_DIR)/fixture

context-fixture:
	@for file in build/wob_slice/final.def $(CONTEXT_PLACED); do \
	  test -f $$file || { echo "context: no $$file"; exit 1; }; done
	mkdir -p $(CONTEXT_FIXTURE)
	python3 scripts/context_fixture.py --slice-def build/wob_slice/final.def --top-def $(CONTEXT_PLACED) \
	  --sides low --share 2 --output $(CONTEXT_FIXTURE)/normal.def
	python3 scripts/context_fixture.py --slice-def build/wob_slice/final.def --top-def $(CONTEXT_PLACED) \
	  --sides both --above --output $(CONTEXT_FIXTURE)/tight.def
