# Compass-WFE lane partition, ORFS design configuration

# The project's Makefile reads the top's configuration, whose exports reach
# this file through the environment, so a setting that differs from the top's
# is a plain assignment here.
WFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7 = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = wfe_lane
export DESIGN_NICKNAME = wfe_lane
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(WFE_ROOT)/rtl/wfe_pkg.sv \
  $(filter-out %/wfe_pkg.sv,$(sort $(wildcard $(WFE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(WFE_ROOT)/flow/constraints/lane_func.sdc
export WFE_SCAN_FREE = 1

# macros
export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram_256x128.lef \
  $(ASAP7)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib \
  $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners: WC maps, slow and fast are repaired
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The lane is flattened but for its aggregate operators (synth_arrays.tcl).
# With every unit kept, each register that drove a port took an inverter and
# ABC could not merge logic across units: flat, a lane maps to about 2,200
# fewer logic cells. Fully flat, the operators lost their delay mapping and
# placement could not repair them (run flat-lane-1).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(WFE_ROOT)/flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(WFE_ROOT)/flow/synth_arrays.tcl
# The registers whose enables stay too deep for a gate's early clock keep
# their enable muxes (flow/synth.tcl), at about 775 cells a lane (run
# gate-enables-1) and a clock edge every cycle on about 600 flip-flops.
export WFE_UNGATE_DEEP_ENABLES = 1

# floorplan
export SKIP_REPORT_METRICS = 1
# One lane slot of the top (flow/partition.tcl): 181.224 x 140.4 um, the
# core 0.54 um inside.
export DIE_AREA = 0 0 181.224 140.4
export CORE_AREA = 0.54 0.54 180.684 139.86
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(WFE_ROOT)/flow/lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(WFE_ROOT)/flow/lane/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(WFE_ROOT)/flow/lane/pdn.tcl
export LAYER_PARASITICS_FILE = $(WFE_ROOT)/flow/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.60
# repair_design after placement and global routing aims 10% under the slew
# limit: the routed lane-3 read five enable pins at 321.3 ps against 320.
export SLEW_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(WFE_ROOT)/flow/lane/post_global_place.tcl
export POST_RESIZE_TCL = $(WFE_ROOT)/flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(WFE_ROOT)/flow/place_repair.tcl
export WFE_PLACE_REPAIR ?= 1
export HOLD_SLACK_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(WFE_ROOT)/flow/lane/cts_tree.tcl
export POST_CTS_TCL = $(WFE_ROOT)/flow/lane/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export WFE_CTS_SDC = $(WFE_ROOT)/flow/constraints/lane_func.sdc
export WFE_CTS_SETUP_REPAIR ?= 1
export WFE_CTS_HOLD_REPAIR ?= 1
# Setup repair after the tree and at global routing aims 5 ps over the
# limit, since lane-signoff-4 missed setup by 1.9 ps at SS after repair to 0.
export SETUP_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(WFE_ROOT)/flow/lane/grt_pre.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# timing ECO on the routed database: which nets are routed again (flow/eco.tcl)
export WFE_ECO_REROUTE ?= all
export WFE_ECO_SETUP_MARGIN ?= 5
export WFE_ECO_HOLD_BUFFER_PCT ?= 5
export WFE_ECO_HOLD_MARGIN ?= 10
export WFE_ECO_FEED_CELL ?= BUFx2_ASAP7_75t_R
export WFE_ECO_FEED_LIMIT ?= 8
export WFE_ECO_FEED_MARGIN ?= 10
