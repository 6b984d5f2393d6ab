# ----------------------------------------------------------------------
# checks.mk  Scan shift and four-state simulation checks
# ----------------------------------------------------------------------

ifndef FLOW_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

CHECKS_DIR = build/checks$(if $(WOB_ECO),/$(WOB_ECO))
CELL_LIBS  = $(strip $(SLOW_LIBS))

# The top's checks read its final netlist, of the frozen design or, with
# WOB_ECO, of that ECO. Until the top is routed, the netlist of its global
# stage, whose chains are already stitched, can be named instead. The
# chains are stitched in the frozen design's global stage.
WOB_CHECK_NETLIST ?= $(WOB_BUILD)/final.v

.PHONY: scan-shift scan-shift-wob_slice scan-shift-wob four-state four-state-rtl four-state-netlist

# ======================================================================
# Scan shift
# ======================================================================

# Chain lengths come from the log of the stage that stitched them. The
# top's core chains pass through every slice, whose own lengths come from
# the slice's log.
scan-shift: scan-shift-wob_slice scan-shift-wob

scan-shift-wob_slice: $(SIMULATE_INPUTS)
	@for file in build/wob_slice/final.v build/wob_slice/global.log; do \
	  test -f $$file || { echo "scan shift: no $$file, run the slice flow first"; exit 1; }; done
	python3 scripts/scan_shift.py --design wob_slice --netlist build/wob_slice/final.v \
	  --models macros/fakeregfile_128x64.v --package rtl/common/wob_pkg.sv --lib $(CELL_LIBS) \
	  --bench tests/scan/wob_slice_scan_tb.sv --report build/wob_slice/global.log \
	  --folder $(CHECKS_DIR)/scan/wob_slice --simulate '$(SIMULATE)'

scan-shift-wob: $(SIMULATE_INPUTS)
	@for file in $(WOB_CHECK_NETLIST) $(WOB_FROZEN_BUILD)/global.log build/wob_slice/final.v build/wob_slice/global.log; do \
	  test -f $$file || { echo "scan shift: no $$file, run the top and slice flows first"; exit 1; }; done
	python3 scripts/scan_shift.py --design wob --netlist $(WOB_CHECK_NETLIST) build/wob_slice/final.v \
	  --models macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v --package rtl/common/wob_pkg.sv \
	  --lib $(CELL_LIBS) --bench tests/scan/wob_scan_tb.sv --report $(WOB_FROZEN_BUILD)/global.log \
	  --through build/wob_slice/global.log --through-module wob_slice \
	  --folder $(CHECKS_DIR)/scan/wob --simulate '$(SIMULATE)'

# ======================================================================
# Four-state reset check
# ======================================================================

# The top's RTL, then its final netlist with the slices' netlists inside.
# Every register and register file word starts unknown.
four-state: four-state-rtl four-state-netlist

four-state-rtl: $(SIMULATE_INPUTS) $(WOB_DESIGN)
	python3 scripts/four_state.py --design $(WOB_DESIGN) --models macros/fakeregfile_64x64.v \
	  macros/fakeregfile_128x64.v --lib $(CELL_LIBS) --bench tests/four_state/wob_four_state_tb.sv \
	  --folder $(CHECKS_DIR)/four_state/rtl --simulate '$(SIMULATE)'

four-state-netlist: $(SIMULATE_INPUTS)
	@for file in $(WOB_CHECK_NETLIST) build/wob_slice/final.v; do \
	  test -f $$file || { echo "four-state: no $$file, run the top and slice flows first"; exit 1; }; done
	python3 scripts/four_state.py --design $(WOB_DESIGN) --netlist $(WOB_CHECK_NETLIST) build/wob_slice/final.v \
	  --models macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v --lib $(CELL_LIBS) \
	  --bench tests/four_state/wob_four_state_tb.sv --folder $(CHECKS_DIR)/four_state/netlist \
	  --simulate '$(SIMULATE)'

# ======================================================================
# Line-end spacing
# ======================================================================

# The sign-off rule deck reads a share of a large die, so the tip-to-tip
# rules of the gridded layers are measured here over the whole GDS of
# each level. The slice has no M7.
.PHONY: line-end-check line-end-check-wob_slice line-end-check-wob
LINE_END_RULES_wob_slice = M4.S.2 M5.S.2 M6.S.2
LINE_END_RULES_wob       = M4.S.2 M5.S.2 M6.S.2 M7.S.2

line-end-check: line-end-check-wob_slice line-end-check-wob

line-end-check-wob_slice: scripts/line_end_spacing.py
	@test -f build/wob_slice/final.gds || { echo "line-end check: no build/wob_slice/final.gds, run the slice flow first"; exit 1; }
	python3 scripts/line_end_spacing.py build/wob_slice/final.gds --name wob_slice \
	  --rules $(LINE_END_RULES_wob_slice) --report build/wob_slice/line_end.txt

line-end-check-wob: scripts/line_end_spacing.py
	@test -f $(WOB_BUILD)/final.gds || { echo "line-end check: no $(WOB_BUILD)/final.gds, run the top's flow first"; exit 1; }
	python3 scripts/line_end_spacing.py $(WOB_BUILD)/final.gds --name $(if $(WOB_ECO),wob_$(WOB_ECO),wob) \
	  --rules $(LINE_END_RULES_wob) --report $(WOB_BUILD)/line_end.txt
