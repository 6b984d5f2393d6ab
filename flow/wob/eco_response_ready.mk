# ----------------------------------------------------------------------
# eco_response_ready.mk  Response-port reset ECO on the frozen top
# ----------------------------------------------------------------------

# Read by wob.mk with WOB_ECO=response_ready. The RTL and testbench change
# is a patch that is applied to a copy of the sources, and the mend stage
# adds its gate to a copy of the frozen routed database. The pin metal
# stage then routes again the top wires that end too near slice metal
# which the slice's abstract leaves out.
include $(FLOW_ROOT)/tools/eco.mk

ECO_PATCH       = eco/response_ready.patch
WOB_BUILD       = $(WOB_ECO_BUILD_response_ready)
ECO_SOURCE      = $(WOB_BUILD)/source
ECO_COPIED      = $(sort $(wildcard rtl/*/*.sv tb/*.sv)) designs/wob.json
ECO_SOURCES     = $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED))
WOB_RTL        := $(addprefix $(ECO_SOURCE)/,$(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)))
WOB_DESIGN      = $(WOB_BUILD)/design.json
WOB_FINISH_FROM = pin_metal
ABSTRACT_GAPS   = $(WOB_BUILD)/abstract_gaps.tsv
WOB_VIEW_TARGET = response-ready-wob-views

# Content keys, written in the ECO's folder
ECO_SLICE_BUILD := $(BUILD)
BUILD           := $(WOB_BUILD)
$(eval $(call content_key,source,$(ECO_COPIED) $(ECO_PATCH)))
$(eval $(call content_key,mend,$(WOB_BUILD)/start.odb $(WOB_SETUP) flow/wob/mend.tcl))
$(eval $(call content_key,pin_metal,$(WOB_BUILD)/mend.def $(ABSTRACT_GAPS) $(WOB_SETUP) flow/wob/pin_metal.tcl \
  $(ECO_TOOL_INPUTS)))
BUILD           := $(ECO_SLICE_BUILD)

.PHONY: wob-eco-source wob-mend wob-pin-metal
wob-eco-source: $(ECO_SOURCES) $(WOB_DESIGN)
wob-mend:       $(WOB_BUILD)/mend.odb
wob-pin-metal:  $(WOB_BUILD)/pin_metal.odb

# ======================================================================
# Sources
# ======================================================================

# A patch that no longer applies leaves no copy behind
$(ECO_SOURCES) &: $(WOB_BUILD)/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	patch --forward --batch --silent --no-backup-if-mismatch -r - -p1 -d $(ECO_SOURCE) < $(ECO_PATCH) \
	  || { rm -rf $(ECO_SOURCE); exit 1; }

# The design description names the patched copies
$(WOB_DESIGN): $(ECO_SOURCE)/designs/wob.json scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SOURCE)/designs/wob.json --source $(ECO_SOURCE) > $@.next \
	  || { cat $@.next; exit 1; }
	mv $@.next $@

# ======================================================================
# Mend
# ======================================================================

# The frozen routed database, built in the frozen design's context and
# copied when its content changes
$(WOB_BUILD)/start.odb: FORCE | $(WOB_BUILD)
	$(MAKE) --no-print-directory WOB_ECO= $(WOB_FROZEN_BUILD)/close.odb
	cmp -s $(WOB_FROZEN_BUILD)/close.odb $@ || cp $(WOB_FROZEN_BUILD)/close.odb $@

$(WOB_BUILD)/mend.odb $(WOB_BUILD)/mend.def &: $(WOB_BUILD)/mend.key
	$(call wob_stage,mend)

# ======================================================================
# Pin metal
# ======================================================================

# Slice metal outside the abstract that the top used, from the slice's GDS:
# the frozen databases carry the frozen views' abstract, so the pieces are
# those that it leaves out, the slice's metal changed since among them.
# The slice's current abstract adds its own shapes outside the frozen one,
# the keep-outs grown around its moved clock wires among them, since
# sign-off holds the top's wires to that abstract.
$(ABSTRACT_GAPS): $(SLICE_DIR)/final.gds $(SLICE_FROZEN_LEF) $(SLICE_LEF) scripts/abstract_gaps.py | $(WOB_BUILD)
	python3 scripts/abstract_gaps.py $(SLICE_DIR)/final.gds $(SLICE_FROZEN_LEF) --current-lef $(SLICE_LEF) --out $@.next
	mv $@.next $@

$(WOB_BUILD)/pin_metal.odb $(WOB_BUILD)/pin_metal.def &: $(WOB_BUILD)/pin_metal.key
	$(call wob_stage,pin_metal,PIN_METAL_FROM=mend ABSTRACT_GAPS=$(ABSTRACT_GAPS))

# Sign-off reads the design description beside the layout
wob-layout: $(WOB_DESIGN)
