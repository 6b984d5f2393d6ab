# ----------------------------------------------------------------------
# flow.mk  Make targets of the layout flow stages
# ----------------------------------------------------------------------

FLOW_ROOT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FLOW_ROOT)/tools/tools.mk

DESIGN ?= wob_slice
BUILD  := build/$(DESIGN)

# ======================================================================
# Kit
# ======================================================================

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS   = LVT RVT SLVT

export TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIBS = $(foreach vt,$(VT_FLAVORS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export RC_TCL     = $(PLATFORM_DIR)/setRC.tcl

# Pictures come from the open layout viewer, which reads DEF
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# DFFHQx4 has no scan twin, and scan flops go in by script only.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
export NETLIST_SKIP_CELLS = TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL

# ======================================================================
# Designs
# ======================================================================

MACRO_NAMES_wob_slice = fakeregfile_128x64
MACRO_NAMES_wob       = fakeregfile_64x64
RTL_LEVEL_wob_slice   = slice
RTL_LEVEL_wob         = top

export MACRO_LEFS      = $(foreach macro,$(MACRO_NAMES_$(DESIGN)),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_SLOW_LIBS = $(foreach macro,$(MACRO_NAMES_$(DESIGN)),$(KIT_LIB_DIR)/$(macro).lib)

RTL_COMMON = rtl/common/wob_pkg.sv $(filter-out rtl/common/wob_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_OWN    = $(sort $(wildcard rtl/$(RTL_LEVEL_$(DESIGN))/*.sv))
export RTL_FILES   = $(RTL_COMMON) $(RTL_OWN)
export RTL_INCLUDE = rtl/common

export SDC_FILE = $(wildcard constraints/$(DESIGN).sdc)
SDC_INPUTS = $(SDC_FILE) $(wildcard constraints/*.tcl)

SCAN_ENABLE  = scan_en
SCAN_OUTPUTS = scan_out

export DESIGN
export BUILD_DIR    = $(BUILD)
export SYNTH_DIR    = $(BUILD)/synth
export NETLIST      = $(SYNTH_DIR)/$(DESIGN).v
export FLOW_THREADS

FLOW_LIB   = $(sort $(wildcard flow/lib/*.tcl))
SETUP      = flow/$(DESIGN)/setup.tcl
SCAN_TCL   = $(sort $(wildcard scripts/scan_*.tcl))

# ======================================================================
# Content keys
# ======================================================================

# A stage is redone when the content of its inputs changes, not their
# dates: each key is rewritten only when the checksum of its inputs moves.
# $(call content_key,NAME,FILES)
define content_key
$(BUILD)/$(1).key: $(2) FORCE | $(BUILD)
	@cat $(2) /dev/null | md5sum > $$@.next
	@echo '$(SLOW_LIBS) $(MACRO_SLOW_LIBS) $(DONT_USE_CELLS) $(FLOW_THREADS)' | md5sum >> $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

$(eval $(call content_key,synth,$(RTL_FILES) $(SDC_INPUTS) $(SYNTH_INPUTS)))
$(eval $(call content_key,floorplan,$(NETLIST) $(SDC_INPUTS) $(FLOW_LIB) $(SETUP) flow/$(DESIGN)/floorplan.tcl $(LAYOUT_INPUTS)))
$(eval $(call content_key,pdn,$(BUILD)/floorplan.def $(FLOW_LIB) $(SETUP) flow/$(DESIGN)/pdn.tcl))
$(eval $(call content_key,scan,$(BUILD)/pdn.def $(FLOW_LIB) $(SETUP) flow/$(DESIGN)/scan.tcl $(SCAN_TCL)))
$(eval $(call content_key,global,$(BUILD)/scan.def $(FLOW_LIB) $(SETUP) flow/$(DESIGN)/global.tcl $(SCAN_TCL)))
$(eval $(call content_key,place,$(BUILD)/global.def $(FLOW_LIB) $(SETUP) flow/$(DESIGN)/place.tcl))
$(eval $(call content_key,equivalence,$(BUILD)/global.noscan.v $(RTL_FILES) $(EQUIV_INPUTS)))

$(BUILD):
	mkdir -p $@

FORCE:

.PHONY: FORCE synth floorplan pdn scan global place equivalence ci-flow flow-clean

# ======================================================================
# Stages
# ======================================================================

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/place.odb
equivalence: $(BUILD)/equivalence.pass

$(NETLIST): $(BUILD)/synth.key
	@test -n "$(RTL_OWN)" || { echo "no RTL in rtl/$(RTL_LEVEL_$(DESIGN))"; exit 1; }
	@test -n "$(SDC_FILE)" || { echo "no constraints for $(DESIGN)"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/synth.log

# $(call layout_stage,STAGE)
define layout_stage
	$(LAYOUT) flow/$(DESIGN)/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }
	@grep -h "^OUTLINE\|^TIMING\|^SCAN" $(BUILD)/$(1).log || true
endef

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.key
	$(call layout_stage,floorplan)

$(BUILD)/pdn.odb $(BUILD)/pdn.def &: $(BUILD)/pdn.key
	$(call layout_stage,pdn)

$(BUILD)/scan.odb $(BUILD)/scan.def &: $(BUILD)/scan.key
	$(call layout_stage,scan)

$(BUILD)/global.odb $(BUILD)/global.def $(BUILD)/global.v $(BUILD)/global.noscan.v &: $(BUILD)/global.key
	$(call layout_stage,global)

$(BUILD)/place.odb $(BUILD)/place.def &: $(BUILD)/place.key
	$(call layout_stage,place)

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.key
	rm -f $@
	$(call EQUIVALENCE,$(BUILD)/equivalence,$(BUILD)/global.noscan.v,$(SYNTH_DIR)/stages)
	touch $@

# ======================================================================
# Continuous integration
# ======================================================================

ci-flow: $(BUILD)/global.odb $(BUILD)/equivalence.pass
	python3 scripts/check_floorplan.py $(BUILD)/global.def --design $(DESIGN) --setup $(SETUP) \
	  --limits signoff/$(DESIGN).limits.toml --longlife constraints/longlife.tcl \
	  --lef $(CELL_LEFS) $(MACRO_LEFS)

flow-clean:
	rm -rf $(BUILD)/*.key $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.log $(SYNTH_DIR) $(BUILD)/equivalence*
