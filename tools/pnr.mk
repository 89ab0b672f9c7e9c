# Place-and-route tool

PNR_TOOL ?= laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit

# Estimates at the clock tree stage read the kit's extraction rules, so that the trunks' wide wires are priced as
# extraction prices them
export FLOW_ESTIMATE_HOOK := $(abspath tools/estimate.tcl)

# Global routing holds the trunk nets to the clock layers by the tool's own net setting
export FLOW_ROUTE_HOOK := $(abspath tools/route_hook.tcl)
