# ----------------------------------------------------------------------
# wob.mk  Make targets of the top level's stages
# ----------------------------------------------------------------------

# The kit's lists and the tools' commands come from the shared flow, whose
# own stage targets stay those of the slice.
ifndef FLOW_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))../flow.mk
endif

# ======================================================================
# Inputs
# ======================================================================

WOB_BUILD   = build/wob
WOB_VIEWS   = $(WOB_BUILD)/views
WOB_SYNTH   = $(WOB_BUILD)/synth
WOB_NETLIST = $(WOB_SYNTH)/wob.v
WOB_RTL     = $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))
WOB_SDC     = $(firstword $(wildcard constraints/wob.sdc) $(wildcard $(WOB_BUILD)/scratch/wob.sdc))
WOB_THREADS = 4

# The slice's views are written from its latest stage database
SLICE_STAGE    ?= place
SLICE_DATABASE  = build/wob_slice/$(SLICE_STAGE).odb
SLICE_VIEWS     = $(WOB_VIEWS)/wob_slice.lef $(WOB_VIEWS)/wob_slice_slow.lib
SLICE_FAST_VIEW = $(WOB_VIEWS)/wob_slice_fast.lib
FAST_LIBS       = $(subst _SS_,_FF_,$(SLOW_LIBS))

WOB_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(WOB_VIEWS)/wob_slice.lef
WOB_MACRO_LIBS = $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(WOB_VIEWS)/wob_slice_slow.lib

WOB_ENV = DESIGN=wob BUILD_DIR=$(WOB_BUILD) SYNTH_DIR=$(WOB_SYNTH) NETLIST=$(WOB_NETLIST) \
  SDC_FILE=$(WOB_SDC) RTL_FILES="$(WOB_RTL)" FLOW_THREADS=$(WOB_THREADS) \
  MACRO_LEFS="$(WOB_MACRO_LEFS)" MACRO_SLOW_LIBS="$(WOB_MACRO_LIBS)"

WOB_SETUP = $(FLOW_LIB) flow/wob/setup.tcl $(WOB_SDC) $(SLICE_VIEWS)

WOB_STAGES = $(foreach stage,floorplan pdn global place route,$(WOB_BUILD)/$(stage).odb)
$(SLICE_VIEWS) $(SLICE_FAST_VIEW) $(WOB_NETLIST) $(WOB_STAGES): FLOW_THREADS = $(WOB_THREADS)

.PHONY: wob-views wob-synth wob-floorplan wob-pdn wob-global wob-place wob-route wob-congestion wob-picture wob-clean

wob-views:      $(SLICE_VIEWS) $(SLICE_FAST_VIEW)
wob-synth:      $(WOB_NETLIST)
wob-floorplan:  $(WOB_BUILD)/floorplan.odb
wob-pdn:        $(WOB_BUILD)/pdn.odb
wob-global:     $(WOB_BUILD)/global.odb
wob-place:      $(WOB_BUILD)/place.odb
wob-route:      $(WOB_BUILD)/route.odb
wob-congestion: $(WOB_BUILD)/congestion.png
wob-picture:    $(WOB_BUILD)/route.png

# ======================================================================
# Slice views
# ======================================================================

# $(call slice_view,CORNER,LIBS)
define slice_view
	mkdir -p $(WOB_VIEWS)
	SLICE_DATABASE=$(SLICE_DATABASE) SLICE_SDC=constraints/wob_slice.sdc VIEW_DIR=$(WOB_VIEWS) \
	  VIEW_CORNER=$(1) VIEW_LIBS="$(2)" FLOW_THREADS=$(WOB_THREADS) \
	  VIEW_MACRO_LIBS="$(subst _SS_,_$(if $(filter fast,$(1)),FF,SS)_,$(KIT_LIB_DIR)/fakeregfile_128x64.lib)" \
	  $(LAYOUT) scripts/slice_views.tcl > $(WOB_VIEWS)/$(1).log 2>&1 \
	  || { tail -20 $(WOB_VIEWS)/$(1).log; exit 1; }
	@grep -h "^VIEWS" $(WOB_VIEWS)/$(1).log
endef

$(SLICE_VIEWS) &: $(SLICE_DATABASE) scripts/slice_views.tcl constraints/wob_slice.sdc
	$(call slice_view,slow,$(SLOW_LIBS))

$(SLICE_FAST_VIEW): $(SLICE_DATABASE) scripts/slice_views.tcl constraints/wob_slice.sdc
	$(call slice_view,fast,$(FAST_LIBS))

# ======================================================================
# Synthesis
# ======================================================================

# The slice is a cell of its Liberty view here. The units stay modules, so
# that every cell keeps its unit's name for the fences.
$(WOB_NETLIST): $(WOB_RTL) $(WOB_SDC) $(SYNTH_INPUTS) $(SLICE_VIEWS)
	@test -n "$(WOB_SDC)" || { echo "no constraints for wob"; exit 1; }
	mkdir -p $(WOB_SYNTH)
	$(WOB_ENV) SYNTH_KEEP_UNITS=1 $(SYNTHESIZE) > $(WOB_BUILD)/synth.log 2>&1 || { tail -20 $(WOB_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(WOB_BUILD)/synth.log

# ======================================================================
# Layout stages
# ======================================================================

# $(call wob_stage,STAGE)
define wob_stage
	$(WOB_ENV) $(LAYOUT) flow/wob/$(1).tcl > $(WOB_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(WOB_BUILD)/$(1).log; exit 1; }
	@grep -h "^OUTLINE\|^TIMING\|^FLOW-FAIL" $(WOB_BUILD)/$(1).log || true
endef

$(WOB_BUILD)/floorplan.odb: $(WOB_NETLIST) $(WOB_SETUP) flow/wob/floorplan.tcl
	$(call wob_stage,floorplan)

$(WOB_BUILD)/pdn.odb: $(WOB_BUILD)/floorplan.odb $(WOB_SETUP) flow/wob/pdn.tcl
	$(call wob_stage,pdn)

$(WOB_BUILD)/global.odb: $(WOB_BUILD)/pdn.odb $(WOB_SETUP) flow/wob/global.tcl
	$(call wob_stage,global)

$(WOB_BUILD)/place.odb: $(WOB_BUILD)/global.odb $(WOB_SETUP) flow/wob/place.tcl
	$(call wob_stage,place)

$(WOB_BUILD)/route.odb: $(WOB_BUILD)/place.odb $(WOB_SETUP) flow/wob/route.tcl
	$(call wob_stage,route)

# Overflow of the global route by channel, and its map
$(WOB_BUILD)/congestion.png: $(WOB_BUILD)/route.odb scripts/channel_report.py
	python3 scripts/channel_report.py $(WOB_BUILD)/route.def $(WOB_BUILD)/route.congestion.rpt \
	  --slice-lef $(WOB_VIEWS)/wob_slice.lef --picture $@ > $(WOB_BUILD)/congestion.txt \
	  || { cat $(WOB_BUILD)/congestion.txt; exit 1; }
	@cat $(WOB_BUILD)/congestion.txt

# The layout tool draws no pictures, so the open viewer takes the DEF
$(WOB_BUILD)/route.png: $(WOB_BUILD)/route.odb flow/wob/picture.tcl
	@test -n "$(DRAW)" || { echo "tools.mk gives no DRAW command for pictures"; exit 1; }
	$(WOB_ENV) PICTURE_DEF=$(WOB_BUILD)/route.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(DRAW) flow/wob/picture.tcl > $(WOB_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(WOB_BUILD)/picture.log; exit 1; }

wob-clean:
	rm -rf $(WOB_BUILD)/*.odb $(WOB_BUILD)/*.def $(WOB_BUILD)/*.log $(WOB_BUILD)/*.rpt \
	  $(WOB_BUILD)/*.txt $(WOB_BUILD)/*.json $(WOB_BUILD)/*.png $(WOB_SYNTH)
