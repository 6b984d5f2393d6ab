# ----------------------------------------------------------------------
# eco.mk  Detailed router option of the ECO's pin metal stage
# ----------------------------------------------------------------------

# Nets that the detailed router routes first and that give way last
export ROUTE_FIRST_NETS_OPTION = -first_nets
ECO_TOOL_INPUTS = $(FLOW_ROOT)/tools/eco.mk
