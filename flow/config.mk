# Compass-WFE top level, ORFS design configuration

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

# lane views
# make lane-views writes them. Until the lane is routed, WFE_LANE_VIEWS can
# name a folder of stand-ins with the same file names (an abstract and
# placement-stage timing models, no GDS).
WFE_LANE_VIEWS ?= $(WFE_ROOT)/build/views/wfe_lane
export WFE_LANE_VIEWS
export WFE_LANE_LEF = $(WFE_LANE_VIEWS)/wfe_lane.lef
export WFE_LANE_SLOW_LIB = $(WFE_LANE_VIEWS)/wfe_lane_slow.lib
export WFE_LANE_FAST_LIB = $(WFE_LANE_VIEWS)/wfe_lane_fast.lib
export WFE_LANE_GDS = $(WFE_LANE_VIEWS)/wfe_lane.gds

# macros
# The memories sit inside the lane's GDS, and the stream-out step still
# looks for a layout of every LEF macro it knows.
export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram_256x128.lef \
  $(ASAP7)/lef/fakeregfile_128x64.lef $(WFE_LANE_LEF)
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib \
  $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_GDS = $(WFE_LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# corners: WC maps, slow and fast are repaired
# The lane's timing models are read per corner only. Yosys reads
# ADDITIONAL_LIBS as cells, and a wfe_lane cell there would clash with the
# lane's RTL in the top's synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WFE_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WFE_LANE_FAST_LIB)

# synthesis
# The top keeps its module boundaries, and wfe_lane is a black box here.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(WFE_ROOT)/flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(WFE_ROOT)/flow/synth_arrays.tcl
export WFE_UNGATE_DEEP_ENABLES ?= 0

# floorplan
export SKIP_REPORT_METRICS = 1
# The block's outline (flow/partition.tcl). The cut outline of the late
# change lowers the north edge by 4.59 um (17 rows), the first row count
# that gives at least 3% of the base's 152.82 um. The south, west and east
# edges, the lanes and the west strip stay where they are.
WFE_OUTLINE ?= base
export WFE_OUTLINE
ifeq ($(WFE_OUTLINE),cut)
export DIE_AREA = 0 0 764.1 148.23
export CORE_AREA = 2.16 2.16 761.94 146.07
else
export DIE_AREA = 0 0 764.1 152.82
export CORE_AREA = 2.16 2.16 761.94 150.66
endif
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(WFE_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(WFE_ROOT)/flow/floorplan.tcl
# The macro placer still runs after the script and only checks the placed
# lanes, but with its default halo of 10 um a lane no longer fits the core.
export MACRO_PLACE_HALO = 0 0
# Rows run right up to the lanes' sides, since the gaps between lanes are
# 2.376 um wide and any halo would leave them without rows. Above the lanes
# one row is left out: with rows from the lanes' top edge the first row's
# VSS rail on M2 touched each lane's obstruction, which sign-off's routing
# check reads as a short (top-1).
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(WFE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(WFE_ROOT)/flow/supply_sites.tcl
export LAYER_PARASITICS_FILE = $(WFE_ROOT)/flow/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(WFE_ROOT)/flow/post_global_place.tcl
ifeq ($(WFE_OUTLINE),cut)
export WFE_SCAN_ORDER = $(WFE_ROOT)/build/flow/results/asap7/wfe/base/scan_chains.txt
endif
export POST_RESIZE_TCL = $(WFE_ROOT)/flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(WFE_ROOT)/flow/place_repair.tcl
export WFE_PLACE_REPAIR ?= 1
export HOLD_SLACK_MARGIN = 10

# clock tree
# The H to the four lane clock pins and the tail of the top's own registers
# are built in the pre-tree hook, which also hands the tree builder its
# nets. Timing repair waits for the post-tree hook, which reads the
# constraints again with the tree in place.
export PRE_CTS_TCL = $(WFE_ROOT)/flow/cts_tree.tcl
export POST_CTS_TCL = $(WFE_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tail of the top's own registers copies the head of the lane's tree,
# read from the lane's database. It is balanced to the lane registers' mean
# arrival behind the lane's clock pin, slow then fast corner in ps. The
# default is the lane's tree before its timing repair, an estimate until the
# routed lane's clock report replaces it.
export WFE_LANE_TREE_ODB ?= $(WFE_ROOT)/build/flow/results/asap7/wfe_lane/vt/6_final.odb
export WFE_LANE_INSERTION ?= 363 220
export WFE_CTS_SDC = $(WFE_ROOT)/flow/constraints/func.sdc
export WFE_CTS_SETUP_REPAIR ?= 1
export WFE_CTS_HOLD_REPAIR ?= 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR ?= 0
export DETAILED_ROUTE_END_ITERATION ?= 64

# timing ECO on the routed database: which nets are routed again (flow/eco.tcl)
export WFE_ECO_REROUTE ?= all
export WFE_ECO_SETUP_MARGIN ?= 0
# The top's hold repair may add buffers up to a fifth of its own cells: at 5%
# the base outline's ECO ran out with 204 lane inputs to mend (top-5).
export WFE_ECO_HOLD_BUFFER_PCT ?= 20
# Flat timing across both levels read the hold into lane 1's out_ready 14.0
# ps worse than sign-off did over the lane's timing model (-42.9 against
# -28.9 ps at FF, top-5-eco2), so the top's ECO repairs hold to 25 ps.
export WFE_ECO_HOLD_MARGIN ?= 25
# Block pins that a port drives straight get delay buffers in the nearest
# row outside the blocks, up to the limit a pin (flow/eco_feed.tcl).
# The slack that they read at insertion came about 15 ps above the routed
# one (top-6), so they aim at 40 ps for the ECO's 25.
export WFE_ECO_FEED_CELL ?= BUFx2_ASAP7_75t_R
export WFE_ECO_FEED_LIMIT ?= 8
export WFE_ECO_FEED_MARGIN ?= 40
