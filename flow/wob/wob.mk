# ----------------------------------------------------------------------
# wob.mk  Make targets of the top level's stages
# ----------------------------------------------------------------------

# The kit's lists and the tools' commands come from the shared flow, whose
# own stage targets stay those of the slice.
ifndef FLOW_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))../flow.mk
endif
include $(FLOW_ROOT)/tools/close.mk

# ======================================================================
# Inputs
# ======================================================================

WOB_BUILD   = build/wob
WOB_SYNTH   = $(WOB_BUILD)/synth
WOB_NETLIST = $(WOB_SYNTH)/wob.v
WOB_RTL     = $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))
WOB_SDC     = constraints/wob.sdc
WOB_DESIGN  = designs/wob.json
WOB_SDC_INPUTS = $(WOB_SDC) $(wildcard constraints/*.tcl)
WOB_THREADS = 6

# The routed slice as its own flow wrote it. These paths are absolute, so
# that make takes them as given and never rebuilds the slice from here.
SLICE_DIR       = $(abspath build/wob_slice)
SLICE_FINAL     = $(foreach kind,v spef gds clock.tsv,$(SLICE_DIR)/final.$(kind))

# The slice's views come from its build folder, or with
# SLICE_VIEWS_FROM=committed from the copies committed in views/wob_slice,
# which CI uses so that it need not route the slice.
SLICE_VIEWS_FROM        ?= build
SLICE_VIEW_DIR_build     = $(SLICE_DIR)/views
SLICE_VIEW_DIR_committed = $(abspath views/wob_slice)
SLICE_VIEW_DIR           = $(SLICE_VIEW_DIR_$(SLICE_VIEWS_FROM))
ifeq ($(SLICE_VIEW_DIR),)
$(error SLICE_VIEWS_FROM is "$(SLICE_VIEWS_FROM)", not build or committed)
endif
SLICE_LEF         = $(SLICE_VIEW_DIR)/wob_slice.lef
SLICE_SLOW_LIB    = $(SLICE_VIEW_DIR)/wob_slice_slow.lib
SLICE_FAST_LIB    = $(SLICE_VIEW_DIR)/wob_slice_fast.lib
SLICE_TYPICAL_LIB = $(SLICE_VIEW_DIR)/wob_slice_typical.lib
SLICE_VIEWS       = $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)

# The frozen top was synthesized and laid out on the slice's views as they
# stood before the slice's clock mend stage, and its databases carry that
# abstract. Those views stay committed in views/wob_slice_frozen, and the
# frozen top's synthesis and layout stages read them, so that it rebuilds
# byte for byte, and its GDS and sign-off take that slice too (make
# slice-frozen-views). All that judges the top with the slice as it now is
# reads the slice's own views and layout: the ECO's stages, GDS, timing
# views, flat timing and sign-off.
SLICE_FROZEN_DIR      = $(abspath views/wob_slice_frozen)
SLICE_FROZEN_LEF      = $(SLICE_FROZEN_DIR)/wob_slice.lef
SLICE_FROZEN_SLOW_LIB = $(SLICE_FROZEN_DIR)/wob_slice_slow.lib
SLICE_FROZEN_FAST_LIB = $(SLICE_FROZEN_DIR)/wob_slice_fast.lib
SLICE_FROZEN_VIEWS    = $(SLICE_FROZEN_LEF) $(SLICE_FROZEN_SLOW_LIB) $(SLICE_FROZEN_FAST_LIB)
# The frozen design's GDS takes the slice that it was laid out on, as make
# slice-frozen-views builds it; an ECO's takes the slice as it is.
SLICE_FROZEN_GDS      = $(abspath $(SLICE_FROZEN_BUILD))/final.gds
WOB_SLICE_GDS         = $(if $(WOB_ECO),$(SLICE_DIR)/final.gds,$(SLICE_FROZEN_GDS))
WOB_SLICE_LEF         = $(if $(WOB_ECO),$(SLICE_LEF),$(SLICE_FROZEN_LEF))

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(KIT_LIB_DIR)/fakeregfile_64x64.lib

# $(call wob_env,LEF,SLOW_LIB,FAST_LIB): the top's settings with the given
# views of the slice
wob_env = DESIGN=wob BUILD_DIR=$(WOB_BUILD) SYNTH_DIR=$(WOB_SYNTH) NETLIST=$(WOB_NETLIST) \
  SDC_FILE=$(WOB_SDC) RTL_FILES="$(WOB_RTL)" FLOW_THREADS=$(WOB_THREADS) \
  MACRO_LEFS="$(SRAM_LEF) $(1)" MACRO_SLOW_LIBS="$(SRAM_LIB) $(2)" \
  SRAM_LIBS="$(SRAM_LIB)" SLICE_SLOW_LIB=$(2) SLICE_FAST_LIB=$(3)
WOB_ENV        = $(call wob_env,$(SLICE_LEF),$(SLICE_SLOW_LIB),$(SLICE_FAST_LIB))
WOB_FROZEN_ENV = $(call wob_env,$(SLICE_FROZEN_LEF),$(SLICE_FROZEN_SLOW_LIB),$(SLICE_FROZEN_FAST_LIB))

WOB_SETUP        = $(FLOW_LIB) flow/wob/setup.tcl $(WOB_SDC_INPUTS) $(SLICE_VIEWS) $(LAYOUT_INPUTS)
WOB_FROZEN_SETUP = $(FLOW_LIB) flow/wob/setup.tcl $(WOB_SDC_INPUTS) $(SLICE_FROZEN_VIEWS) $(LAYOUT_INPUTS)

# The layout stages' settings: the frozen top's own stages read the frozen
# views, and an ECO's stages the slice's own
WOB_STAGE_ENV   = $(if $(WOB_ECO),$(WOB_ENV),$(WOB_FROZEN_ENV))
WOB_STAGE_SETUP = $(if $(WOB_ECO),$(WOB_SETUP),$(WOB_FROZEN_SETUP))

WOB_VIEW_DIR    = $(WOB_BUILD)/views
WOB_VIEWS       = $(WOB_VIEW_DIR)/wob.lef $(foreach corner,slow fast typical,$(WOB_VIEW_DIR)/wob_$(corner).lib)
WOB_VIEW_TARGET = wob-views

# ======================================================================
# ECOs
# ======================================================================

# The frozen top is built in build/wob. With WOB_ECO=NAME, make builds the
# ECO of that name instead, in a folder of its own from the frozen routed
# database, as flow/wob/eco_NAME.mk sets out. The finish stage then starts
# from the ECO's last stage.
WOB_ECO         ?=
WOB_ECOS         = response_ready
WOB_ECO_BUILD_response_ready = build/wob_response_ready
WOB_FROZEN_BUILD = build/wob
WOB_FINISH_FROM  = close
ifneq ($(WOB_ECO),)
ifeq ($(filter $(WOB_ECO),$(WOB_ECOS)),)
$(error WOB_ECO is "$(WOB_ECO)", not one of $(WOB_ECOS))
endif
include $(FLOW_ROOT)/flow/wob/eco_$(WOB_ECO).mk
endif

# ======================================================================
# Content keys
# ======================================================================

# content_key writes its keys under $(BUILD), the slice's folder once
# flow.mk is read, so BUILD points at the top's folder only while the
# keys are made.
SLICE_BUILD := $(BUILD)
BUILD       := $(WOB_BUILD)
$(eval $(call content_key,synth,$(WOB_RTL) $(WOB_SDC_INPUTS) $(SYNTH_INPUTS) $(SLICE_FROZEN_VIEWS)))
$(eval $(call content_key,floorplan,$(WOB_NETLIST) $(WOB_FROZEN_SETUP) flow/wob/floorplan.tcl))
$(eval $(call content_key,pdn,$(WOB_BUILD)/floorplan.def $(WOB_FROZEN_SETUP) flow/wob/pdn.tcl))
$(eval $(call content_key,scan,$(WOB_BUILD)/pdn.def $(WOB_FROZEN_SETUP) flow/wob/scan.tcl scripts/scan_swap.tcl))
$(eval $(call content_key,global,$(WOB_BUILD)/scan.def $(WOB_FROZEN_SETUP) flow/wob/global.tcl scripts/scan_stitch.tcl))
$(eval $(call content_key,place,$(WOB_BUILD)/global.def $(WOB_FROZEN_SETUP) flow/wob/place.tcl))
$(eval $(call content_key,clock,$(WOB_BUILD)/place.def $(WOB_FROZEN_SETUP) flow/wob/clock.tcl))
$(eval $(call content_key,route,$(WOB_BUILD)/clock.def $(WOB_FROZEN_SETUP) flow/wob/route.tcl))
$(eval $(call content_key,eco,$(WOB_BUILD)/route.def $(WOB_FROZEN_SETUP) flow/wob/eco.tcl scripts/clock_drivers.tcl))
$(eval $(call content_key,fix,$(WOB_BUILD)/eco.def $(WOB_FROZEN_SETUP) flow/wob/fix.tcl))
$(eval $(call content_key,close,$(WOB_BUILD)/fix.def $(WOB_FROZEN_SETUP) flow/wob/close.tcl $(CLOSE_INPUTS)))
$(eval $(call content_key,finish,$(WOB_BUILD)/$(WOB_FINISH_FROM).def $(WOB_STAGE_SETUP) flow/wob/finish.tcl))
$(eval $(call content_key,gds,$(WOB_BUILD)/final.def scripts/gds_merge.py $(WOB_SLICE_GDS) $(WOB_SLICE_LEF)))
$(eval $(call content_key,views,$(WOB_BUILD)/final.def $(WOB_BUILD)/final.spef $(WOB_SETUP) $(SLICE_TYPICAL_LIB) \
  flow/wob/views.tcl flow/wob/wob.mk))
$(eval $(call content_key,flat,$(WOB_BUILD)/final.v $(WOB_BUILD)/final.spef $(SLICE_FINAL) $(WOB_SDC_INPUTS) \
  $(SLICE_VIEWS) scripts/top_flat_timing.tcl))
BUILD       := $(SLICE_BUILD)

$(WOB_BUILD):
	mkdir -p $@

WOB_STAGES = floorplan pdn scan global place clock route eco fix close

.PHONY: wob-synth $(addprefix wob-,$(WOB_STAGES)) wob-finish wob-layout wob-gds wob-views wob-flat wob-clock-report \
  wob-congestion wob-picture wob-trial-route wob-clean

wob-synth:        $(WOB_NETLIST)
wob-views:        $(WOB_VIEWS)
$(foreach stage,$(WOB_STAGES),$(eval wob-$(stage): $(WOB_BUILD)/$(stage).odb))
wob-finish:       $(WOB_BUILD)/final.odb $(WOB_BUILD)/synth.v wob-gds
wob-layout:       wob-finish wob-views
wob-gds:          $(WOB_BUILD)/final.gds
wob-flat:         $(WOB_BUILD)/flat.done
wob-clock-report: $(WOB_BUILD)/clock_report.txt
wob-congestion:   $(WOB_BUILD)/congestion.png
wob-picture:      $(WOB_BUILD)/final.png

# ======================================================================
# Synthesis
# ======================================================================

# The slice is a cell of its Liberty view here. The units stay modules, so
# that every cell keeps its unit's name for the fences.
$(WOB_NETLIST): $(WOB_BUILD)/synth.key
	mkdir -p $(WOB_SYNTH)
	$(WOB_FROZEN_ENV) SYNTH_KEEP_UNITS=1 $(SYNTHESIZE) > $(WOB_BUILD)/synth.log 2>&1 || { tail -20 $(WOB_BUILD)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY_LINES)" $(WOB_BUILD)/synth.log

# Sign-off takes the synthesized netlist under the level's own name
$(WOB_BUILD)/synth.v: $(WOB_NETLIST)
	cp $< $@

# ======================================================================
# Layout stages
# ======================================================================

# $(call wob_stage,STAGE[,SETTINGS])
define wob_stage
	$(WOB_STAGE_ENV) $(2) $(LAYOUT) flow/wob/$(1).tcl > $(WOB_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(WOB_BUILD)/$(1).log; exit 1; }
	@grep -h "^OUTLINE\|^TIMING\|^SCAN\|^CLOCK\|^ROUTE\|^ECO\|^FIX\|^MEND\|^FLOW-FAIL" $(WOB_BUILD)/$(1).log || true
endef

# An ECO starts from the frozen routed database and runs none of these
ifeq ($(WOB_ECO),)
$(WOB_BUILD)/floorplan.odb $(WOB_BUILD)/floorplan.def &: $(WOB_BUILD)/floorplan.key
	$(call wob_stage,floorplan)

$(WOB_BUILD)/pdn.odb $(WOB_BUILD)/pdn.def &: $(WOB_BUILD)/pdn.key
	$(call wob_stage,pdn)

$(WOB_BUILD)/scan.odb $(WOB_BUILD)/scan.def &: $(WOB_BUILD)/scan.key
	$(call wob_stage,scan)

$(WOB_BUILD)/global.odb $(WOB_BUILD)/global.def &: $(WOB_BUILD)/global.key
	$(call wob_stage,global)

$(WOB_BUILD)/place.odb $(WOB_BUILD)/place.def &: $(WOB_BUILD)/place.key
	$(call wob_stage,place)

$(WOB_BUILD)/clock.odb $(WOB_BUILD)/clock.def &: $(WOB_BUILD)/clock.key
	$(call wob_stage,clock)

$(WOB_BUILD)/route.odb $(WOB_BUILD)/route.def &: $(WOB_BUILD)/route.key
	$(call wob_stage,route)

$(WOB_BUILD)/eco.odb $(WOB_BUILD)/eco.def &: $(WOB_BUILD)/eco.key
	$(call wob_stage,eco)

$(WOB_BUILD)/fix.odb $(WOB_BUILD)/fix.def &: $(WOB_BUILD)/fix.key
	$(call wob_stage,fix)

$(WOB_BUILD)/close.odb $(WOB_BUILD)/close.def &: $(WOB_BUILD)/close.key
	$(call wob_stage,close)
endif

$(WOB_BUILD)/final.odb $(WOB_BUILD)/final.def $(WOB_BUILD)/final.v $(WOB_BUILD)/final.spef &: $(WOB_BUILD)/finish.key
	$(call wob_stage,finish,FINISH_FROM=$(WOB_FINISH_FROM))

# The frozen slice is built when its GDS is missing
$(SLICE_FROZEN_GDS):
	$(MAKE) --no-print-directory slice-frozen-views

# The register files have no layout of their own and stay empty cells
$(WOB_BUILD)/final.gds: $(WOB_BUILD)/gds.key
	klayout -zz -r scripts/gds_merge.py -rd def=$(WOB_BUILD)/final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(WOB_SLICE_LEF)" \
	  -rd gds="$(CELL_GDS) $(WOB_SLICE_GDS)" \
	  -rd allow_empty='fakeregfile_64x64|fakeregfile_128x64' > $(WOB_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(WOB_BUILD)/gds.log; rm -f $@; exit 1; }
	@grep -h "^GDS" $(WOB_BUILD)/gds.log

# ======================================================================
# Views
# ======================================================================

WOB_VIEW_HEADER = Generated by make $(WOB_VIEW_TARGET) from flow/wob/views.tcl; do not edit
SLICE_VIEW_LIB_slow    = $(SLICE_SLOW_LIB)
SLICE_VIEW_LIB_fast    = $(SLICE_FAST_LIB)
SLICE_VIEW_LIB_typical = $(SLICE_TYPICAL_LIB)

# Each corner's view in a session of its own
$(WOB_VIEW_DIR)/wob_%.lib: $(WOB_BUILD)/views.key
	mkdir -p $(WOB_VIEW_DIR)
	$(WOB_ENV) VIEW_CORNER=$* VIEW_DIR=$(WOB_VIEW_DIR) VIEW_LIBS="$(VIEW_LIBS_$*)" SLICE_VIEW_LIB=$(SLICE_VIEW_LIB_$*) \
	  $(LAYOUT) flow/wob/views.tcl > $(WOB_VIEW_DIR)/$*.log 2>&1 || { tail -20 $(WOB_VIEW_DIR)/$*.log; exit 1; }
	{ echo '/* $(WOB_VIEW_HEADER) */'; grep -v '$(VIEW_STAMP)' $@; } > $@.next
	mv $@.next $@

# The slow corner's session writes the abstract
$(WOB_VIEW_DIR)/wob.lef: $(WOB_VIEW_DIR)/wob_slow.lib
	{ echo '# $(WOB_VIEW_HEADER)'; grep -v '$(VIEW_STAMP)' $(WOB_VIEW_DIR)/wob.abstract.lef; } > $@.next
	mv $@.next $@

# ======================================================================
# Own checks
# ======================================================================

# Flat timing of the top with the four slices' routed netlists, one
# session a mode and corner
FLAT_RUNS = $(foreach mode,func func_bol shift shift_bol,$(foreach corner,slow fast,$(mode).$(corner)))

# Every mode and corner runs, and the step fails at the end if any missed
$(WOB_BUILD)/flat.done: $(WOB_BUILD)/flat.key
	mkdir -p $(WOB_BUILD)/flat
	@rm -f $@ $(WOB_BUILD)/flat/missed $(WOB_BUILD)/flat/*.clock.tsv
	@for run in $(FLAT_RUNS); do \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  $(WOB_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(WOB_BUILD)/flat SLICE_DIR=$(SLICE_DIR) \
	    FLAT_LIBS="$$( [ $$corner = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)' )" \
	    $(LAYOUT) scripts/top_flat_timing.tcl > $(WOB_BUILD)/flat/$$run.log 2>&1 \
	    || { grep -h "^FLOW-FAIL" $(WOB_BUILD)/flat/$$run.log || tail -20 $(WOB_BUILD)/flat/$$run.log; \
	         echo $$run >> $(WOB_BUILD)/flat/missed; }; \
	  grep -h "^FLAT" $(WOB_BUILD)/flat/$$run.log; \
	done
	@if [ -f $(WOB_BUILD)/flat/missed ]; then echo "flat timing missed in: $$(cat $(WOB_BUILD)/flat/missed)"; exit 1; fi
	touch $@

# The clock arrivals are written before the flat runs judge slack
$(WOB_BUILD)/flat/func.slow.clock.tsv $(WOB_BUILD)/flat/func.fast.clock.tsv &: $(WOB_BUILD)/flat.key
	$(MAKE) $(WOB_BUILD)/flat.done || { test -s $(WOB_BUILD)/flat/func.slow.clock.tsv && test -s $(WOB_BUILD)/flat/func.fast.clock.tsv; }

# Insertion from the clock port to every sink through the slices, skew at
# both corners, and the share of trunk wire on M1 to M4
WOB_CLOCK_LIMITS = --max-insertion 600 --max-skew 100 --max-low-share 10
WOB_CLOCK_SINKS  = (S?DFF\w*|SDFH\w*)/CLK|fakeregfile\w*/[rw]clk|wob_slice/clk

$(WOB_BUILD)/final.clock.tsv: $(WOB_BUILD)/flat/func.slow.clock.tsv $(WOB_BUILD)/flat/func.fast.clock.tsv
	@cmp -s <(cut -f1 $(WOB_BUILD)/flat/func.slow.clock.tsv) <(cut -f1 $(WOB_BUILD)/flat/func.fast.clock.tsv) \
	  || { echo "the corners' clock sink lists differ"; exit 1; }
	paste $(WOB_BUILD)/flat/func.slow.clock.tsv <(cut -f2,3 $(WOB_BUILD)/flat/func.fast.clock.tsv) > $@.next
	mv $@.next $@

$(WOB_BUILD)/clock_report.txt: $(WOB_BUILD)/final.clock.tsv $(WOB_BUILD)/final.def scripts/clock_report.py
	python3 scripts/clock_report.py --arrivals $(WOB_BUILD)/final.clock.tsv --def $(WOB_BUILD)/final.def \
	  $(WOB_CLOCK_LIMITS) --sinks '$(WOB_CLOCK_SINKS)' > $@.next || { cat $@.next; exit 1; }
	mv $@.next $@
	@cat $@

# Outline, slice row, channel widths, pin edges, register files and signal
# layers of the placed top
.PHONY: wob-floorplan-check
wob-floorplan-check: $(WOB_BUILD)/place.def scripts/check_top_floorplan.py
	python3 scripts/check_top_floorplan.py $(WOB_BUILD)/place.def --lef $(SLICE_LEF) $(SRAM_LEF) \
	  --setup flow/wob/setup.tcl

# Global route of a placed stage without repair, to judge a floorplan or
# placement change before the clock tree
TRIAL_STAGE ?= place
wob-trial-route: $(WOB_BUILD)/$(TRIAL_STAGE).odb
	$(WOB_STAGE_ENV) TRIAL_STAGE=$(TRIAL_STAGE) $(LAYOUT) flow/wob/trial_route.tcl > $(WOB_BUILD)/trial_route.log 2>&1 \
	  || { tail -30 $(WOB_BUILD)/trial_route.log; exit 1; }
	@grep -h "$(ROUTE_CONGESTION_LINES)\|^ROUTE" $(WOB_BUILD)/trial_route.log
	python3 scripts/channel_report.py $(WOB_BUILD)/$(TRIAL_STAGE).def $(WOB_BUILD)/trial_route.$(TRIAL_STAGE).rpt \
	  --slice-lef $(SLICE_LEF) --picture $(WOB_BUILD)/trial_route.png

# Clock report, threshold-voltage share and clock transitions of the routed top
.PHONY: wob-level-checks
wob-level-checks: $(WOB_BUILD)/clock_report.txt $(WOB_BUILD)/final.def scripts/vt_share.py scripts/clock_transition.py
	python3 scripts/vt_share.py $(WOB_BUILD)/final.def $(SLVT_LIMIT) > $(WOB_BUILD)/vt_share.txt \
	  || { cat $(WOB_BUILD)/vt_share.txt; exit 1; }
	@cat $(WOB_BUILD)/vt_share.txt
	python3 scripts/clock_transition.py $(WOB_BUILD)/flat/func.slow.electrical.rpt --limit $(CLOCK_TRANSITION_LIMIT) \
	  --name "both levels flat, func, SS"

# Overflow of the global route by channel, and its map
# The report is left only by a route that overflows, and the channels are
# read from the placement that it started from.
$(WOB_BUILD)/congestion.png: $(WOB_BUILD)/route.congestion.rpt scripts/channel_report.py
	python3 scripts/channel_report.py $(WOB_BUILD)/clock.def $(WOB_BUILD)/route.congestion.rpt \
	  --slice-lef $(SLICE_LEF) --picture $@ > $(WOB_BUILD)/congestion.txt \
	  || { cat $(WOB_BUILD)/congestion.txt; exit 1; }
	@cat $(WOB_BUILD)/congestion.txt

# The layout tool draws no pictures, so the open viewer takes the DEF
$(WOB_BUILD)/final.png: $(WOB_BUILD)/final.def flow/wob/picture.tcl
	$(WOB_ENV) PICTURE_DEF=$(WOB_BUILD)/final.def PICTURE=$@ $(DRAW) flow/wob/picture.tcl \
	  > $(WOB_BUILD)/picture.log 2>&1 || { tail -20 $(WOB_BUILD)/picture.log; exit 1; }

# ======================================================================
# ECO targets
# ======================================================================

# make response-ready-TARGET makes TARGET in the response-ready ECO's
# context, for example response-ready-wob-finish or response-ready-wob-flat
ifeq ($(WOB_ECO),)
$(foreach eco,$(WOB_ECOS),$(eval $(subst _,-,$(eco))-%: ; $$(MAKE) --no-print-directory WOB_ECO=$(eco) $$*))
endif

wob-clean:
	rm -rf $(WOB_BUILD)/*.key $(WOB_BUILD)/*.odb $(WOB_BUILD)/*.def $(WOB_BUILD)/*.log $(WOB_BUILD)/*.rpt \
	  $(WOB_BUILD)/*.txt $(WOB_BUILD)/*.json $(WOB_BUILD)/*.png $(WOB_BUILD)/final.* $(WOB_BUILD)/flat* \
	  $(WOB_BUILD)/synth.v $(WOB_SYNTH) $(WOB_VIEW_DIR)
