# ----------------------------------------------------------------------
# handoff.mk  Hand-off folders and committed views of both levels
# ----------------------------------------------------------------------

# The top is handed off with the ECO named here, so in the frozen design's
# context the hand-off targets are made in that ECO's
HANDOFF_ECO = response_ready

ifeq ($(WOB_ECO),$(HANDOFF_ECO))

HANDOFF         = build/handoff
HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_LEVELS  = wob_slice wob
HANDOFF_MODES   = func func_bol shift shift_bol
HANDOFF_CORNERS = slow fast typical
HANDOFF_RUNS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_THREADS = 4

# The kit's extraction rules hold a single RC corner, and the flow writes
# one SPEF a level. Each corner's file is a copy of it, named after the
# corner so that an integrator's set-up reads one file a corner.
HANDOFF_SPEF_NOTE = The kit's extraction rules hold one RC corner. The SPEF files of the slow, \
  fast and typical corners are copies of one extraction and have the same checksum.

# ======================================================================
# Levels
# ======================================================================

# Simple variables, since BUILD names other folders while the keys are made
HANDOFF_BUILD_wob_slice := $(BUILD)
HANDOFF_BUILD_wob       := $(WOB_BUILD)
HANDOFF_SDC_wob_slice   := $(SDC_FILE)
HANDOFF_SDC_wob         := $(WOB_SDC)
HANDOFF_VIEWS_wob_slice := $(VIEWS)
HANDOFF_VIEWS_wob       := $(WOB_VIEWS)

# Timing libraries of each level and corner. The top reads its slices by
# their views, and the register files' typical view serves every corner.
export HANDOFF_LIBS_wob_slice_slow    = $(SLOW_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib
export HANDOFF_LIBS_wob_slice_fast    = $(FAST_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib
export HANDOFF_LIBS_wob_slice_typical = $(TYPICAL_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib
export HANDOFF_LIBS_wob_slow          = $(SLOW_LIBS) $(SRAM_LIB) $(SLICE_SLOW_LIB)
export HANDOFF_LIBS_wob_fast          = $(FAST_LIBS) $(SRAM_LIB) $(SLICE_FAST_LIB)
export HANDOFF_LIBS_wob_typical       = $(TYPICAL_LIBS) $(SRAM_LIB) $(SLICE_TYPICAL_LIB)
HANDOFF_LIB_INPUTS_wob_slice          :=
HANDOFF_LIB_INPUTS_wob                := $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_TYPICAL_LIB)

# Clock report: the slice's from its own arrivals, the top's from the flat
# runs through both levels, as the own checks write it
HANDOFF_CLOCK_wob_slice        := python3 scripts/clock_report.py --arrivals $(BUILD)/final.clock.tsv \
  --def $(BUILD)/final.def $(CLOCK_LIMITS)
HANDOFF_CLOCK_INPUTS_wob_slice := $(BUILD)/final.clock.tsv $(BUILD)/final.def scripts/clock_report.py
HANDOFF_CLOCK_wob              := python3 scripts/clock_report.py --arrivals $(WOB_BUILD)/final.clock.tsv \
  --def $(WOB_BUILD)/final.def $(WOB_CLOCK_LIMITS) --sinks '$(WOB_CLOCK_SINKS)'
HANDOFF_CLOCK_INPUTS_wob       := $(WOB_BUILD)/final.clock.tsv $(WOB_BUILD)/final.def scripts/clock_report.py

# Files of a level's folder, as the manifest lists them
handoff_copies = $(1).gds $(1).v $(notdir $(HANDOFF_VIEWS_$(1))) $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
  longlife.tcl
handoff_files  = $(call handoff_copies,$(1)) $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) clock_report.txt \
  $(foreach run,$(HANDOFF_RUNS),timing/$(run).rpt) timing/summary.txt

# ======================================================================
# Content keys
# ======================================================================

# content_key writes under $(BUILD), so BUILD names each level's work
# folder while its keys are made
HANDOFF_SLICE_BUILD := $(BUILD)
$(foreach level,$(HANDOFF_LEVELS),$(eval BUILD := $(HANDOFF_WORK)/$(level)) \
  $(eval $(call content_key,files,$(foreach kind,gds v spef,$(HANDOFF_BUILD_$(level))/final.$(kind)) \
    $(HANDOFF_VIEWS_$(level)) constraints/longlife.tcl flow/handoff.mk)) \
  $(eval $(call content_key,sdc,$(HANDOFF_BUILD_$(level))/final.def $(HANDOFF_BUILD_$(level))/final.spef \
    $(HANDOFF_SDC_$(level)) constraints/longlife.tcl $(HANDOFF_LIB_INPUTS_$(level)) flow/handoff_sdc.tcl)) \
  $(eval $(call content_key,timing,$(addprefix $(HANDOFF)/$(level)/,$(call handoff_copies,$(level)) \
    $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc)) \
    $(HANDOFF_LIB_INPUTS_$(level)) flow/handoff_timing.tcl)) \
  $(eval $(call content_key,clock,$(HANDOFF_CLOCK_INPUTS_$(level)))) \
  $(eval $(call content_key,manifest,$(addprefix $(HANDOFF)/$(level)/,$(call handoff_files,$(level))) \
    scripts/handoff_manifest.py)))
BUILD := $(HANDOFF_SLICE_BUILD)

$(addprefix $(HANDOFF_WORK)/,$(HANDOFF_LEVELS)):
	mkdir -p $@

# ======================================================================
# Rules of a level
# ======================================================================

# $(call handoff_level,LEVEL)
define handoff_level

# Layout, netlist, views and parasitics as the flow wrote them
$(addprefix $(HANDOFF)/$(1)/,$(call handoff_copies,$(1))) &: $(HANDOFF_WORK)/$(1)/files.key
	mkdir -p $(HANDOFF)/$(1)
	cp $(HANDOFF_BUILD_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(HANDOFF_BUILD_$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(HANDOFF_VIEWS_$(1)) constraints/longlife.tcl $(HANDOFF)/$(1)/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_BUILD_$(1))/final.spef $(HANDOFF)/$(1)/$(1)_$$$${corner}.spef; done

# Constraints of each mode, read on the final layout
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc) &: $(HANDOFF_WORK)/$(1)/sdc.key
	mkdir -p $(HANDOFF)/$(1)
	for mode in $(HANDOFF_MODES); do \
	  DESIGN=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) SDC_FILE=$(HANDOFF_SDC_$(1)) HANDOFF_MODE=$$$$mode \
	    HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$$$$mode.sdc HANDOFF_CORNER=slow \
	    FLOW_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc.$$$$mode.log 2>&1 \
	    || { grep -h "^FLOW-FAIL" $(HANDOFF_WORK)/$(1)/sdc.$$$$mode.log || tail -20 $(HANDOFF_WORK)/$(1)/sdc.$$$$mode.log; \
	         exit 1; }; \
	done

# Worst setup and hold paths of every mode and corner, from the folder's
# own files
$(HANDOFF)/$(1)/timing/summary.txt $(foreach run,$(HANDOFF_RUNS),$(HANDOFF)/$(1)/timing/$(run).rpt) &: \
  $(HANDOFF_WORK)/$(1)/timing.key
	rm -rf $(HANDOFF)/$(1)/timing
	for run in $(HANDOFF_RUNS); do \
	  mode=$$$${run%.*}; corner=$$$${run#*.}; \
	  DESIGN=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner \
	    FLOW_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)/timing.$$$$run.log 2>&1 \
	    || { grep -h "^FLOW-FAIL" $(HANDOFF_WORK)/$(1)/timing.$$$$run.log || tail -20 $(HANDOFF_WORK)/$(1)/timing.$$$$run.log; \
	         exit 1; }; \
	  cat $(HANDOFF)/$(1)/timing/$$$$run.txt >> $(HANDOFF)/$(1)/timing/summary.next; \
	  rm $(HANDOFF)/$(1)/timing/$$$$run.txt; \
	done
	mv $(HANDOFF)/$(1)/timing/summary.next $(HANDOFF)/$(1)/timing/summary.txt
	@cat $(HANDOFF)/$(1)/timing/summary.txt

$(HANDOFF)/$(1)/clock_report.txt: $(HANDOFF_WORK)/$(1)/clock.key
	mkdir -p $(HANDOFF)/$(1)
	$(HANDOFF_CLOCK_$(1)) > $$@.next || grep -q "^CLOCK-FAIL: [0-9]* clock figures miss their limits" $$@.next \
	  || { cat $$@.next; exit 1; }
	mv $$@.next $$@

# Every file with its size and checksum
$(HANDOFF)/$(1)/MANIFEST.txt: $(HANDOFF_WORK)/$(1)/manifest.key
	python3 scripts/handoff_manifest.py $(HANDOFF)/$(1) --title "Hand-off of $(1)" \
	  --note "$(HANDOFF_SPEF_NOTE)" $(call handoff_files,$(1)) > $$@.next || { cat $$@.next; exit 1; }
	mv $$@.next $$@
	@head -4 $$@

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ======================================================================
# Targets
# ======================================================================

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) commit-views

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): $(HANDOFF)/$(level)/MANIFEST.txt))

# The committed views equal the built ones byte for byte (sign-off's
# rebuilt check)
commit-views: $(VIEWS) $(WOB_VIEWS)
	mkdir -p views/wob_slice views/wob
	cp $(VIEWS) views/wob_slice/
	cp $(WOB_VIEWS) views/wob/

else

.PHONY: handoff handoff-wob_slice handoff-wob commit-views
handoff handoff-wob_slice handoff-wob commit-views:
	$(MAKE) --no-print-directory WOB_ECO=$(HANDOFF_ECO) $@

endif
