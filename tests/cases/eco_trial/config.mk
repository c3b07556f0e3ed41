# the flow's small example design, squeezed so that the ECO stage has work
export PLATFORM = asap7
export DESIGN_NAME = gcd
export VERILOG_FILES = $(sort $(wildcard $(DESIGN_HOME)/src/gcd/*.v))
export SDC_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/constraint.sdc
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.5
export PLACE_DENSITY = 0.35
export SKIP_LAST_GASP = 1
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10
export DETAILED_ROUTE_END_ITERATION = 10

# no repair after the tree or at global route, so that setup and hold are
# left to the ECO
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1
