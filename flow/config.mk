# Compass-WFE, ORFS design configuration

WFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7 = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = wfe
export DESIGN_NICKNAME = wfe
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(WFE_ROOT)/rtl/wfe_pkg.sv \
  $(filter-out %/wfe_pkg.sv,$(sort $(wildcard $(WFE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(WFE_ROOT)/flow/constraints/func.sdc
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
# Every module of the top keeps its own boundary, so each lane keeps its own
# registers and cells keep their module path. The lane clock gates stand in
# the RTL, and the synthesis script puts registers that share an enable
# behind gates of its own.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(WFE_ROOT)/flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(WFE_ROOT)/flow/synth_arrays.tcl
# The lane is flattened but for its aggregate operators (synth_arrays.tcl).
# With every unit kept, each register that drove a port took an inverter and
# ABC could not merge logic across units: flat, a lane maps to about 2,200
# fewer logic cells. Fully flat, the operators lost their delay mapping and
# placement could not repair them (run flat-lane-1).
WFE_LANE_SYNTH = SYNTH_HIERARCHICAL=0
# The registers whose enables are too deep for a gate's check keep their
# muxes only with this set (place-9). Their muxes take the placed design to
# 52.0% of the core, past the outline's 51.5%, so it stays off until the
# outline is derived again from that area.
export WFE_UNGATE_DEEP_ENABLES ?= 0

# floorplan
# The stock stage reports take minutes each at this size. The flow writes its
# own placement timing report instead.
export SKIP_REPORT_METRICS = 1
# The outline holds the placed cells and the macros at 50% (specification,
# "Floorplan"), 5.0:1.
export DIE_AREA = 0 0 764.1 152.82
export CORE_AREA = 2.16 2.16 761.94 150.66
# Setup repair waits for placement. Before it the netlist has no wires, and at
# this size the repair would run for most of an hour.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(WFE_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(WFE_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(WFE_ROOT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(WFE_ROOT)/flow/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(WFE_ROOT)/flow/post_global_place.tcl
export POST_RESIZE_TCL = $(WFE_ROOT)/flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(WFE_ROOT)/flow/place_repair.tcl
# The setup repair after detailed placement takes about 85 minutes at this
# size. A first pass to GDS can leave it out (WFE_PLACE_REPAIR = 0).
export WFE_PLACE_REPAIR ?= 1
export HOLD_SLACK_MARGIN = 10

# clock tree
# The trunk, the H and the lane taps are built in the pre-tree hook, which
# also hands the tree builder its nets. Timing repair waits for the
# post-tree hook, which reads the constraints again with the tree in place,
# so that the port budgets count from the built tree's mean arrival.
export PRE_CTS_TCL = $(WFE_ROOT)/flow/cts_tree.tcl
export POST_CTS_TCL = $(WFE_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export WFE_CTS_SDC = $(WFE_ROOT)/flow/constraints/func.sdc
export WFE_CTS_SETUP_REPAIR ?= 1
export WFE_CTS_HOLD_REPAIR ?= 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Setup and hold are repaired with the tree. At this size a second repair on
# global-route parasitics runs for hours, so what is left waits for the ECO
# stage on the routed database.
export SKIP_INCREMENTAL_REPAIR ?= 1
export PRE_GLOBAL_ROUTE_TCL = $(WFE_ROOT)/flow/grt_pre.tcl
# The detailed router's last passes only move the residue: after 20 it
# stops and writes its database, and the residue goes into the DRC report.
export DETAILED_ROUTE_END_ITERATION ?= 20
