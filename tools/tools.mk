# ----------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------

TOOLS_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_THREADS = 6

# ======================================================================
# Synthesis
# ======================================================================

# Reads its settings from the environment (tools/synth.tcl)
SYNTHESIZE = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_INPUTS = $(TOOLS_DIR)/synth.tcl

# ======================================================================
# Layout
# ======================================================================

LAYOUT = laypnr -threads $(FLOW_THREADS) -no_splash -no_init -exit
LAYOUT_INPUTS = $(TOOLS_DIR)/tools.mk

# The tree builder trades skew for slack unless a skew limit bounds it
export CLOCK_TREE_OPTIONS = -max_skew 20

# Repair takes out a lone repeater behind a port that does not pay for
# itself, and the port then meets logic. This setting is stored in the
# database, so it holds for every later stage.
export PORT_BUFFER_OPTIONS = -keep_port_buffers 1

# The layout tool's own commands and options that the flow uses, named by
# these variables (tool_options in flow/lib/flow.tcl), so that the flow's
# scripts keep to OpenROAD's commands.
# Routing layers of given nets, which the router and repairs keep to
export NET_LAYERS_COMMAND = set_net_routing -layers
# Seconds after which the detailed router stops with its violations left
export ROUTE_TIME_LIMIT = -droute_time_limit
# The detailed router counts the violations of a routed design only
export ROUTE_CHECK_OPTIONS = -check_only
# Mends the violations that a detailed route leaves and returns the count
export ROUTE_MEND_COMMAND = finish_route
# Extraction keeps its result on a layout with router violations
export EXTRACTION_OPTIONS = -allow_connection_faults
# Repair's price of a percent of the period in cell area, and closing of
# the ends within reach where others miss. At the default price, repair on
# the top's global routes and extracted wires stopped with setup missed by
# over 100 ps and 42 to 49% of the cells' area free (RSZ-9933).
export REPAIR_PRICE_OPTIONS = -area_per_period 20 -close_reachable 1
# Effort of the top's routed stages: at high effort, repair on the global
# routes ended at -30.2 ps where normal effort ended at -112.8 ps
export ROUTE_EFFORT_COMMAND = set_effort high
# Failing paths by register, with the cause (logic, wire or skew)
export FAILING_PATHS_COMMAND = report_failing_paths -max_count 200 -file

# ======================================================================
# Equivalence
# ======================================================================

EQUIV_INPUTS = $(TOOLS_DIR)/equivalence.yaml $(TOOLS_DIR)/tools.mk
EQUIV_BUDGET = 900
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_SLOW_LIBS),'$(lib)')))

# $(call EQUIVALENCE,FOLDER,NETLIST,STAGES): proves a netlist without its
# scan outputs equal to the RTL with scan shift off. The checker refuses links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
define EQUIVALENCE
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	  $(foreach dir,$(RTL_INCLUDE),-I $(dir)) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(1)/in/reference.found -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  -e 's|@SCAN_ENABLE@|$(SCAN_ENABLE)|' $(TOOLS_DIR)/equivalence.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -5 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status), see $(1)/check.log"; exit 1; fi
endef

# ======================================================================
# Simulation
# ======================================================================

# $(SIMULATE) FOLDER TOP LIST [+ARG...]: one four-state run of the sources
# listed in LIST, one path a line, with its log in FOLDER/simulation.log
SIMULATE        = $(TOOLS_DIR)/simulate.sh
SIMULATE_INPUTS = $(TOOLS_DIR)/simulate.sh
