# Compass-WFE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
WORK := $(CURDIR)/build/flow

# The block comes in two outlines (flow/config.mk): base, and cut with the
# north edge lowered by the late change. Each has its own results and
# stamps; the cut takes the base's synthesised netlist.
WFE_OUTLINE ?= base
ifeq ($(filter base cut,$(WFE_OUTLINE)),)
  $(error WFE_OUTLINE is $(WFE_OUTLINE), not base or cut)
endif
BASE_RESULTS := $(WORK)/results/asap7/wfe/base
RESULTS := $(WORK)/results/asap7/wfe/$(WFE_OUTLINE)
REPORTS := $(WORK)/reports/asap7/wfe/$(WFE_OUTLINE)
STAMPS := $(WORK)/stamps
TOP_STAMPS := $(STAMPS)$(if $(filter cut,$(WFE_OUTLINE)),/cut)

include flow/config.mk

# The top's settings are read here for the lane views that its stages name.
# Each ORFS call reads its own configuration, so none of them is exported: the
# lane's flow would otherwise take the top's hooks through the environment.
unexport $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' flow/config.mk)

# The platform overwrites DONT_USE_CELLS from the design configuration, so the
# list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  WFE_OUTLINE=$(WFE_OUTLINE) FLOW_VARIANT=$(WFE_OUTLINE)

# an OpenROAD script of our own in the flow's environment
RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

RTL := $(wildcard rtl/*.sv)
SDC := flow/constraints/func.sdc
FLOORPLAN_SCRIPTS := flow/partition.tcl flow/pins.tcl flow/floorplan.tcl \
  flow/supply_sites.tcl \
  flow/pdn.tcl flow/layer_rc.tcl
PLACE_SCRIPTS := flow/partition.tcl flow/scan.tcl flow/post_global_place.tcl \
  flow/post_resize.tcl flow/place_repair.tcl
CTS_SCRIPTS := flow/partition.tcl flow/clock.tcl flow/cts_tree.tcl \
  flow/cts_post.tcl

# The clock tree stage re-reads the constraints after the tree, so the SDC
# counts among its inputs.
INPUTS_netlist := $(sort $(RTL)) $(SDC) flow/synth.tcl flow/clock_gate_open.v \
  flow/synth_arrays.tcl flow/abc_logic.script
INPUTS_synth := $(INPUTS_netlist) flow/scan_swap.tcl $(WFE_LANE_LEF)
INPUTS_floorplan := $(FLOORPLAN_SCRIPTS) $(WFE_LANE_SLOW_LIB) $(WFE_LANE_FAST_LIB)
INPUTS_place := $(PLACE_SCRIPTS)
INPUTS_cts := $(CTS_SCRIPTS) $(SDC)
INPUTS_route := $(SDC)
INPUTS_final := $(WFE_LANE_GDS)
INPUTS_eco := $(SDC) flow/eco.tcl flow/eco_feed.tcl

# settings that can come from the command line
VARS_synth := WFE_LANE_VIEWS
VARS_place := WFE_PLACE_REPAIR
VARS_cts := WFE_CTS_SETUP_REPAIR WFE_CTS_HOLD_REPAIR WFE_LANE_TREE_ODB WFE_LANE_INSERTION
VARS_route := SKIP_INCREMENTAL_REPAIR DETAILED_ROUTE_END_ITERATION
VARS_eco := WFE_ECO_SETUP WFE_ECO_HOLD WFE_ECO_REROUTE WFE_ECO_SETUP_MARGIN \
  WFE_ECO_HOLD_BUFFER_PCT WFE_ECO_HOLD_MARGIN WFE_ECO_FEED_CELL WFE_ECO_FEED_LIMIT \
  WFE_ECO_FEED_MARGIN

.PHONY: all synth floorplan place cts route final eco ci-flow ci-place ci-check \
  check-floorplan check-floorplan-bad check-ci-bad signoff clean-flow FORCE
all: place

# Global placement is timing-driven. CI gates the placed design for its
# structure only (constraints, macros, supplies, floorplan and scan), so it
# places with PLACE_MODE=fast: about 7 instead of 39 minutes, at a worst slack
# of -2.4 ns instead of -0.8 ns after detailed placement.
PLACE_MODE ?= timing
ifeq ($(PLACE_MODE),fast)
  PLACE_ARGS := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
endif

# Each stage sees config.mk up to the end of its own section and the
# checksums of its scripts, so a change of content reruns that stage and the
# ones after it, and a new date alone does not. The placement mode counts too.
# Each make writes its own temporary file, because make signoff runs the two
# outlines side by side and both rewrite the lane's stamps.
$(TOP_STAMPS)/%.cfg: FORCE
	@mkdir -p $(TOP_STAMPS)
	@{ sed '/^# $(NEXT_SECTION_$*)$$/,$$d' flow/config.mk; \
	  echo 'DONT_USE_CELLS = $(DONT_USE)'; \
	  echo 'WFE_OUTLINE = $(WFE_OUTLINE)'; \
	  $(if $(filter place,$*),echo 'PLACE_MODE = $(PLACE_MODE)';) \
	  $(foreach v,$(VARS_$*),echo '$(v) = $($(v))';) \
	  sha1sum $(INPUTS_$*); } > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

NEXT_SECTION_netlist := floorplan
NEXT_SECTION_synth := floorplan
NEXT_SECTION_floorplan := placement
NEXT_SECTION_place := clock tree
NEXT_SECTION_cts := routing
NEXT_SECTION_route := end of file
NEXT_SECTION_final := end of file
NEXT_SECTION_eco := end of file

# The top is synthesised with wfe_lane as a black box, which the later
# stages place as the lane's hardened layout. The black box instances carry
# the lane's local parameter, which the lane's views do not have, so it is
# dropped from the netlist that the top's stages read.
TOP_NETLIST := $(WORK)/results/asap7/wfe/top/1_2_yosys.v
NETLIST := $(WORK)/synth/wfe.v

$(TOP_NETLIST): $(TOP_STAMPS)/netlist.cfg
	rm -f $(dir $@)1_*
	$(ORFS) FLOW_VARIANT=top SYNTH_BLACKBOXES=wfe_lane \
	  do-yosys-canonicalize do-yosys

$(NETLIST): $(TOP_NETLIST)
	mkdir -p $(dir $@)
	perl -0pe 's/\bwfe_lane\s+#\((?:[^()]|\([^()]*\))*\)/wfe_lane/g' $< > $@.new
	@! grep -q '^module wfe_lane\b' $@.new \
	  || { echo "$@ defines wfe_lane, which must stay a black box"; exit 1; }
	mv $@.new $@

# The lane's views are built by lane-views unless WFE_LANE_VIEWS names
# stand-ins. Their content counts in the stamps: the abstract from the
# top's database on, the timing models from the floorplan and the GDS at
# the end. The top's netlist needs none of them.
$(TOP_STAMPS)/synth.cfg: | $(WFE_LANE_LEF)
$(TOP_STAMPS)/floorplan.cfg: | $(WFE_LANE_SLOW_LIB) $(WFE_LANE_FAST_LIB)
$(TOP_STAMPS)/final.cfg: | $(WFE_LANE_GDS)

synth: $(RESULTS)/1_synth.odb
ifeq ($(WFE_OUTLINE),base)
$(RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.cfg
	$(MAKE) $(NETLIST)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) SYNTH_NETLIST_FILES=$(NETLIST) \
	  do-yosys-canonicalize do-yosys do-1_synth
	$(call RUN,flow/scan_swap.tcl,1_3_scan_swap)
else
# The cut outline starts from the base outline's synthesised netlist and
# its scan flops, copied unchanged.
$(BASE_RESULTS)/1_synth.odb: FORCE
	$(MAKE) --no-print-directory synth WFE_OUTLINE=base

$(RESULTS)/1_synth.odb: $(BASE_RESULTS)/1_synth.odb
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/1_2_yosys.sdc \
	  $(BASE_RESULTS)/1_synth.sdc $(RESULTS)/
	cp $(BASE_RESULTS)/1_synth.odb $@
endif

# Later stages start from the saved database of the one before, so they
# run ORFS's do- targets and leave the dependencies to this file.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.cfg
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.cfg
	rm -f $(RESULTS)/3_*
	$(ORFS) $(PLACE_ARGS) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The cut outline stitches its chains in the base outline's order, so the
# base is placed first (make signoff does so before both go on).
ifeq ($(WFE_OUTLINE),cut)
$(RESULTS)/3_3_place_gp.odb: $(BASE_RESULTS)/scan_chains.txt
$(BASE_RESULTS)/scan_chains.txt:
	@echo "$@ is missing: place the base outline first (make place)"
	@exit 1
endif

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb
	rm -f $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(TOP_STAMPS)/cts.cfg
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts

# Clock arrival at the port registers and the SRAM clock pins after the tree,
# one corner a session.
.PHONY: clock-report clock-report-bad
CLOCK_ODB := $(RESULTS)/4_cts.odb
CLOCK_REPORT = WFE_ODB=$(1) WFE_CLOCK_SDC=$(CURDIR)/$(SDC) WFE_CORNER=$(2) \
  $(call RUN,scripts/clock_report.tcl,$(3))

clock-report: $(CLOCK_ODB)
	$(call CLOCK_REPORT,$(CLOCK_ODB),slow,clock_report_slow)
	$(call CLOCK_REPORT,$(CLOCK_ODB),fast,clock_report_fast)

# Lane 2's key registers clocked more than 200 ps late must fail the slow
# corner on lane 2 alone.
clock-report-bad: $(CLOCK_ODB)
	WFE_ODB=$(CLOCK_ODB) WFE_BAD_ODB=$(WORK)/bad/clock_report_bad.odb \
	  $(call RUN,tests/cases/clock_report_bad.tcl,clock_report_bad)
	! $(call CLOCK_REPORT,$(WORK)/bad/clock_report_bad.odb,slow,clock_report_bad_slow) \
	  > $(WORK)/bad/clock_report.log 2>&1
	grep '^FAIL' $(WORK)/bad/clock_report.log | sed 's/ (.*//' \
	  | diff - tests/cases/clock_report_bad.expected
	@echo "clock_report failed on the late lane 2 registers as expected"

# Offset between the top's own clk registers and the lane registers, one
# corner a session
.PHONY: clock-offset
CLOCK_OFFSET = WFE_ODB=$(1) WFE_CORNER=$(2) $(call RUN,scripts/clock_offset.tcl,clock_offset_$(2))

clock-offset: $(CLOCK_ODB)
	$(call CLOCK_OFFSET,$(CLOCK_ODB),slow)
	$(call CLOCK_OFFSET,$(CLOCK_ODB),fast)

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(TOP_STAMPS)/route.cfg
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-route

# fill, extraction, the final database and netlist, then the GDS with the
# lane's GDS merged
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(TOP_STAMPS)/final.cfg
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds

# Timing ECO on the routed database: repair on extracted parasitics, an
# incremental route of the changed nets, then the final report and GDS of the
# result in a flow variant of its own.
WFE_ECO_SETUP ?= 1
WFE_ECO_HOLD ?= 1
ECO_VARIANT := $(if $(filter cut,$(WFE_OUTLINE)),cut_eco,eco)
ECO_RESULTS := $(WORK)/results/asap7/wfe/$(ECO_VARIANT)

eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(TOP_STAMPS)/eco.cfg
	rm -rf $(ECO_RESULTS)
	WFE_ECO_RESULTS=$(ECO_RESULTS) WFE_ECO_SETUP=$(WFE_ECO_SETUP) \
	  WFE_ECO_HOLD=$(WFE_ECO_HOLD) $(call RUN,flow/eco.tcl,7_eco)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Lane partition
# The lane is hardened once as wfe_lane and placed four times by the top. Its
# stages mirror the top's, with their own configuration, results and stamps.
LANE_CONFIG := flow/lane/config.mk
LANE_RESULTS := $(WORK)/results/asap7/wfe_lane/base
LANE_REPORTS := $(WORK)/reports/asap7/wfe_lane/base
LANE_LOGS := $(WORK)/logs/asap7/wfe_lane/base
LANE_SDC := flow/constraints/lane_func.sdc
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
LANE_RUN = $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

LANE_INPUTS_synth := $(sort $(RTL)) $(LANE_SDC) flow/synth.tcl \
  flow/clock_gate_open.v flow/synth_arrays.tcl flow/scan_swap.tcl \
  flow/abc_logic.script
LANE_INPUTS_floorplan := flow/partition.tcl flow/lane/pins.tcl \
  flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/layer_rc.tcl
LANE_INPUTS_place := flow/scan.tcl flow/lane/post_global_place.tcl \
  flow/post_resize.tcl flow/place_repair.tcl
LANE_INPUTS_cts := flow/clock.tcl flow/lane/cts_tree.tcl flow/lane/cts_post.tcl $(LANE_SDC)
LANE_INPUTS_route := $(LANE_SDC) flow/lane/grt_pre.tcl

# The lane's own settings from the command line. The top's lists must stay
# out of these stamps: with them, the top's WFE_LANE_INSERTION reran the
# lane's tree and everything after it once the lane was done.
LANE_VARS_place := WFE_PLACE_REPAIR
LANE_VARS_cts := WFE_CTS_SETUP_REPAIR WFE_CTS_HOLD_REPAIR
LANE_VARS_route := SKIP_INCREMENTAL_REPAIR DETAILED_ROUTE_END_ITERATION
LANE_VARS_eco := $(VARS_eco)

$(STAMPS)/lane_%.cfg: FORCE
	@mkdir -p $(STAMPS)
	@{ sed '/^# $(NEXT_SECTION_$*)$$/,$$d' $(LANE_CONFIG); \
	  echo 'DONT_USE_CELLS = $(DONT_USE)'; \
	  $(if $(filter place,$*),echo 'PLACE_MODE = $(PLACE_MODE)';) \
	  $(foreach v,$(LANE_VARS_$*),echo '$(v) = $($(v))';) \
	  sha1sum $(LANE_INPUTS_$*); } > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

.PHONY: lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-final
lane: lane-final

lane-synth: $(LANE_RESULTS)/1_synth.odb
$(LANE_RESULTS)/1_synth.odb: $(STAMPS)/lane_synth.cfg
	rm -f $(LANE_RESULTS)/1_* $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call LANE_RUN,flow/scan_swap.tcl,1_3_scan_swap)

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(STAMPS)/lane_floorplan.cfg
	rm -f $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(STAMPS)/lane_place.cfg
	rm -f $(LANE_RESULTS)/3_*
	$(LANE_ORFS) $(PLACE_ARGS) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LANE_RESULTS)/3_4_place_resized.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	rm -f $(LANE_RESULTS)/3_4_* $(LANE_RESULTS)/3_5_* $(LANE_RESULTS)/3_place.*
	$(LANE_ORFS) do-3_4_place_resized

lane-place: $(LANE_RESULTS)/3_place.odb
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_4_place_resized.odb
	rm -f $(LANE_RESULTS)/3_5_* $(LANE_RESULTS)/3_place.*
	$(LANE_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

lane-cts: $(LANE_RESULTS)/4_cts.odb
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(STAMPS)/lane_cts.cfg
	rm -f $(LANE_RESULTS)/4_*
	$(LANE_ORFS) do-cts

# Global route first, so that the congestion map and the timing on its
# parasitics can be read before the detailed router starts.
.PHONY: lane-grt
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(STAMPS)/lane_route.cfg
	rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	$(LANE_ORFS) do-5_1_grt

lane-route: $(LANE_RESULTS)/5_route.odb
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	rm -f $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_*
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: $(LANE_RESULTS)/6_final.gds
$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	rm -f $(LANE_RESULTS)/6_*
	$(LANE_ORFS) do-finish do-gds

# the final stage writes the database beside the GDS
$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/6_final.gds
	test -s $@

# Timing ECO on the routed lane, as for the top: repair on extracted
# parasitics, the changed nets routed again, then the final report and GDS in
# the eco variant. The views and the lane's sign-off read it with
# LANE_FINAL_ODB and -D variant=eco.
LANE_ECO_RESULTS := $(WORK)/results/asap7/wfe_lane/eco
LANE_INPUTS_eco := $(LANE_SDC) flow/eco.tcl flow/eco_feed.tcl
.PHONY: lane-eco
lane-eco: $(LANE_ECO_RESULTS)/6_final.gds
$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_RESULTS)/6_final.gds $(STAMPS)/lane_eco.cfg
	rm -rf $(LANE_ECO_RESULTS)
	WFE_ECO_RESULTS=$(LANE_ECO_RESULTS) WFE_ECO_SETUP=$(WFE_ECO_SETUP) \
	  WFE_ECO_HOLD=$(WFE_ECO_HOLD) $(call LANE_RUN,flow/eco.tcl,7_eco)
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_final.sdc

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_RESULTS)/6_1_fill.odb
	$(LANE_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Threshold ECO on the routed lane (flow/lane/vt_eco.tcl): cells on the
# failing setup paths go to their SLVT twins, which have the same size, pins
# and blockages, so no wire changes. The final report and GDS are then made
# in the vt variant, which the views, the top and the lane's sign-off read.
# Its settings stay out of flow/lane/config.mk, whose whole text stamps the
# routing stage: the setup margin at the slow corner that the swaps aim for,
# the hold floor at both corners below which a swap is taken back, the most
# rounds, and the clock slew at the slow corner that a swapped clock leaf
# may reach (about 50 ps at TT, against sign-off's 60).
LANE_VT_RESULTS := $(WORK)/results/asap7/wfe_lane/vt
WFE_VT_SETUP_MARGIN ?= 3
WFE_VT_HOLD_MARGIN ?= 10
WFE_VT_ROUNDS ?= 40
WFE_VT_CLOCK_SLEW ?= 70
LANE_INPUTS_vt := $(LANE_SDC) flow/lane/vt_eco.tcl flow/lane/vt_apply.tcl
LANE_VARS_vt := WFE_VT_SETUP_MARGIN WFE_VT_HOLD_MARGIN WFE_VT_ROUNDS WFE_VT_CLOCK_SLEW
NEXT_SECTION_vt := end of file
.PHONY: lane-vt
lane-vt: $(LANE_VT_RESULTS)/6_final.gds
$(LANE_VT_RESULTS)/6_1_fill.odb: $(LANE_RESULTS)/6_final.gds $(STAMPS)/lane_vt.cfg
	rm -rf $(LANE_VT_RESULTS)
	WFE_VT_RESULTS=$(LANE_VT_RESULTS) WFE_VT_SETUP_MARGIN=$(WFE_VT_SETUP_MARGIN) \
	  WFE_VT_HOLD_MARGIN=$(WFE_VT_HOLD_MARGIN) WFE_VT_ROUNDS=$(WFE_VT_ROUNDS) \
	  WFE_VT_CLOCK_SLEW=$(WFE_VT_CLOCK_SLEW) \
	  $(call LANE_RUN,flow/lane/vt_eco.tcl,7_vt)
	WFE_VT_ODB=$(LANE_RESULTS)/6_final.odb WFE_VT_SWAPS=$(LANE_VT_RESULTS)/vt_swaps.txt \
	  WFE_VT_OUT=$(LANE_VT_RESULTS)/6_1_fill.odb $(call LANE_RUN,flow/lane/vt_apply.tcl,7_vt_apply)
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_VT_RESULTS)/6_1_fill.sdc
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_VT_RESULTS)/6_final.sdc

$(LANE_VT_RESULTS)/6_final.gds: $(LANE_VT_RESULTS)/6_1_fill.odb
	$(LANE_ORFS) FLOW_VARIANT=vt do-6_report do-gds

$(LANE_VT_RESULTS)/6_final.odb: $(LANE_VT_RESULTS)/6_final.gds
	test -s $@

# Lane checks on the globally placed lane after repair_design, as CI places
# it. LANE_CHECK_ODB names another lane database for the floorplan check.
LANE_PLACED := $(LANE_RESULTS)/3_4_place_resized.odb
LANE_CHECK_ODB ?= $(LANE_PLACED)
LANE_MACROS := 6

.PHONY: lane-ci-place lane-ci-check lane-ci-check-bad lane-check-exceptions \
  lane-check-exceptions-bad lane-check-floorplan lane-check-floorplan-bad
lane-ci-place: $(LANE_PLACED)

lane-ci-check: $(LANE_PLACED)
	WFE_ODB=$(LANE_PLACED) WFE_CHECK_SDC=$(CURDIR)/$(CHECK_SDC) \
	  WFE_MACRO_COUNT=$(LANE_MACROS) $(if $(findstring shift,$(CHECK_SDC)),WFE_SHIFT_MODE=1) \
	  $(call LANE_RUN,flow/ci_checks.tcl,ci_checks_$(basename $(notdir $(CHECK_SDC))))

# The lane's own ports under the top's names, a missing clock on the shift
# side and one unclocked register group must fail the gate on both counts.
lane-ci-check-bad: $(LANE_PLACED)
	! WFE_ODB=$(LANE_PLACED) WFE_CHECK_SDC=$(CURDIR)/tests/cases/lane_constraints_bad.sdc \
	  WFE_TIMING_ONLY=1 WFE_MACRO_COUNT=$(LANE_MACROS) \
	  $(call LANE_RUN,flow/ci_checks.tcl,ci_checks_bad)
	grep -q 'unconstrained endpoints' $(LANE_LOGS)/ci_checks_bad.log
	grep -q "WARNING STA-0366.*in0_key" $(LANE_LOGS)/ci_checks_bad.log
	@echo "the CI gate failed on the bad lane constraints as expected"

lane-check-exceptions: $(LANE_PLACED)
	scripts/check_exceptions.sh $(LANE_RESULTS)/1_synth.sdc $(LANE_RESULTS)/2_floorplan.sdc

# The placed SDC with the scan enable's bound cut loose from its port must
# fail on that exception alone.
lane-check-exceptions-bad: $(LANE_PLACED)
	mkdir -p $(WORK)/bad
	sed -f tests/cases/exceptions_bad.sed $(LANE_RESULTS)/2_floorplan.sdc \
	  > $(WORK)/bad/exceptions_bad.sdc
	! scripts/check_exceptions.sh $(LANE_RESULTS)/1_synth.sdc $(WORK)/bad/exceptions_bad.sdc \
	  > $(WORK)/bad/check_exceptions.log 2>&1
	grep '^FAIL' $(WORK)/bad/check_exceptions.log | diff - tests/cases/exceptions_bad.expected
	@echo "check_exceptions failed on the loosened exception as expected"

lane-check-floorplan: $(LANE_CHECK_ODB)
	WFE_ODB=$(LANE_CHECK_ODB) $(call LANE_RUN,scripts/check_floorplan.tcl,check_floorplan)

# A lane with a flipped macro, a lifted macro, a result pin on the north
# edge, an open chain and M8 for signals must fail the check with exactly
# these misses.
lane-check-floorplan-bad: $(LANE_CHECK_ODB)
	WFE_ODB=$(LANE_CHECK_ODB) WFE_BAD_ODB=$(WORK)/bad/lane_floorplan_bad.odb \
	  WFE_CHAINS=$(dir $(LANE_CHECK_ODB))scan_chains.txt \
	  $(call LANE_RUN,tests/cases/lane_floorplan_bad.tcl,floorplan_bad)
	! WFE_ODB=$(WORK)/bad/lane_floorplan_bad.odb \
	  $(call LANE_RUN,scripts/check_floorplan.tcl,check_floorplan_bad) \
	  MAX_ROUTING_LAYER=M8 > $(WORK)/bad/lane_check_floorplan.log 2>&1
	grep '^FAIL' $(WORK)/bad/lane_check_floorplan.log \
	  | diff - tests/cases/lane_floorplan_bad.expected
	@echo "check_floorplan failed on the bad lane as expected"

# Feed points of the lane's drop run: the vias where the top's M8 straps
# cross the lane's M7 supply pins, as the top's floorplan writes them. The
# lane's sign-off holds signoff/wfe_lane_supply.toml to this file.
LANE_SUPPLY := $(RESULTS)/wfe_lane_supply.toml
.PHONY: lane-supply
lane-supply: $(LANE_SUPPLY)
$(LANE_SUPPLY): $(RESULTS)/2_floorplan.odb scripts/lane_supply_sources.py
	python3 scripts/lane_supply_sources.py $(RESULTS)/wfe_lane_supply_sites.txt $@

# Checks on the globally placed design after repair_design, run with the
# flow's settings. Without the buffers that repair adds, the utilization
# would be judged short of the design that goes on.
PLACED := $(RESULTS)/3_4_place_resized.odb

ci-flow:
	scripts/ci_flow.sh

ci-place: $(PLACED)

ci-check: $(PLACED)
	WFE_ODB=$(PLACED) WFE_CHECK_SDC=$(CURDIR)/$(CHECK_SDC) WFE_MACRO_COUNT=24 \
	  $(if $(findstring shift,$(CHECK_SDC)),WFE_SHIFT_MODE=1) \
	  $(call RUN,flow/ci_checks.tcl,ci_checks_$(basename $(notdir $(CHECK_SDC))))

check-floorplan: $(PLACED)
	WFE_ODB=$(PLACED) $(call RUN,scripts/check_floorplan.tcl,check_floorplan)

# A placed design with a flipped macro, a pin on the wrong edge, an open
# chain and M8 for signals must fail the check with exactly these misses.
check-floorplan-bad: $(PLACED)
	WFE_ODB=$(PLACED) WFE_BAD_ODB=$(WORK)/bad/floorplan_bad.odb \
	  $(call RUN,tests/cases/floorplan_bad.tcl,floorplan_bad)
	! WFE_ODB=$(WORK)/bad/floorplan_bad.odb \
	  $(call RUN,scripts/check_floorplan.tcl,check_floorplan_bad) \
	  MAX_ROUTING_LAYER=M8 > $(WORK)/bad/check_floorplan.log 2>&1
	grep '^FAIL' $(WORK)/bad/check_floorplan.log \
	  | diff - tests/cases/floorplan_bad.expected
	@echo "check_floorplan failed on the bad design as expected"

# Constraints with unclocked endpoints and a port name that matches nothing
# must fail the CI gate on both counts.
check-ci-bad: $(PLACED)
	! WFE_ODB=$(PLACED) WFE_CHECK_SDC=$(CURDIR)/tests/cases/constraints_bad.sdc \
	  WFE_TIMING_ONLY=1 WFE_MACRO_COUNT=24 $(call RUN,flow/ci_checks.tcl,ci_checks_bad)
	grep -q 'unconstrained endpoints' $(WORK)/logs/asap7/wfe/base/ci_checks_bad.log
	grep -q "WARNING STA-0366.*in0_keys" $(WORK)/logs/asap7/wfe/base/ci_checks_bad.log
	@echo "the CI gate failed on the bad constraints as expected"

# Scan shift through every chain of both levels' final netlists, in Verilator
SCAN_TOP_ODB ?= $(WORK)/results/asap7/wfe/eco/6_final.odb
SCAN_LANE_ODB ?= $(LANE_FINAL_ODB)
SCAN_WORK ?= $(WORK)/scan_shift

.PHONY: scan-sim scan-sim-bad
scan-sim:
	SCAN_WORK=$(SCAN_WORK) scripts/scan_shift_sim.sh $(SCAN_TOP_ODB) $(SCAN_LANE_ODB)

# Two chains crossed over and chain 0 short of a flop and its lockup latch in
# the top, and one chain opened in the lane, must fail the simulation with
# exactly the misses that the planting script writes from the chains' lengths.
scan-sim-bad:
	mkdir -p $(SCAN_WORK)_bad
	WFE_ODB=$(SCAN_TOP_ODB) WFE_LANE_ODB=$(SCAN_LANE_ODB) \
	  WFE_BAD_ODB=$(SCAN_WORK)_bad/scan_bad.odb WFE_BAD_LANE_ODB=$(SCAN_WORK)_bad/scan_bad_lane.odb \
	  openroad -exit -no_init -threads 3 tests/cases/scan_bad.tcl \
	  > $(SCAN_WORK)_bad/scan_bad.log 2>&1
	! SCAN_WORK=$(SCAN_WORK)_bad/sim scripts/scan_shift_sim.sh $(SCAN_WORK)_bad/scan_bad.odb \
	  $(SCAN_WORK)_bad/scan_bad_lane.odb > $(SCAN_WORK)_bad/scan_shift_sim.log 2>&1
	grep '^FAIL' $(SCAN_WORK)_bad/scan_shift_sim.log | LC_ALL=C sort -u \
	  | diff - $(SCAN_WORK)_bad/scan_bad.expected
	@echo "the scan shift simulation failed on the bad levels as expected"

# SLVT share and pins against the pin file, on the placed design unless
# CHECK_ODB names another database. The SLVT
# share counts both levels, the top's database (TOP_CHECK_ODB) with the lane's
# (LANE_CHECK_ODB) in each slot, and a missing one fails the check.
CHECK_ODB ?= $(PLACED)
TOP_CHECK_ODB ?= $(CHECK_ODB)
PIN_FILE ?= $(RESULTS)/wfe.pins
.PHONY: check-vt check-vt-bad check-pins check-pins-bad

check-vt:
	WFE_LANE_ODB=$(LANE_CHECK_ODB) WFE_TOP_ODB=$(TOP_CHECK_ODB) \
	  $(call RUN,scripts/check_vt.tcl,check_vt)

check-pins: $(CHECK_ODB)
	WFE_ODB=$(CHECK_ODB) WFE_PIN_FILE=$(PIN_FILE) \
	  $(call RUN,scripts/check_pins.tcl,check_pins)

# The lane's logic cells swapped to SLVT until 35% of them are SLVT must fail
# the check of both levels. The share follows the top's own cells and is not
# compared.
check-vt-bad:
	WFE_ODB=$(LANE_CHECK_ODB) WFE_BAD_ODB=$(WORK)/bad/vt_bad.odb \
	  $(call LANE_RUN,tests/cases/vt_bad.tcl,vt_bad)
	! WFE_LANE_ODB=$(WORK)/bad/vt_bad.odb WFE_TOP_ODB=$(TOP_CHECK_ODB) \
	  $(call RUN,scripts/check_vt.tcl,check_vt_bad) > $(WORK)/bad/check_vt.log 2>&1
	grep -E '^(FAIL |  )' $(WORK)/bad/check_vt.log \
	  | sed -E 's/share [0-9.]+%/share N%/' | diff - tests/cases/vt_bad.expected
	@echo "check_vt failed on the bad lane as expected"

# A result pin moved by a track and two input bits swapped, in the database
# against the good pin file and then in both. The misses are compared without
# their coordinates, which follow the floorplan.
check-pins-bad: $(CHECK_ODB)
	WFE_ODB=$(CHECK_ODB) WFE_PIN_FILE=$(PIN_FILE) \
	  WFE_BAD_ODB=$(WORK)/bad/pins_bad.odb WFE_BAD_PIN_FILE=$(WORK)/bad/pins_bad.pins \
	  $(call RUN,tests/cases/pins_bad.tcl,pins_bad)
	! WFE_ODB=$(WORK)/bad/pins_bad.odb WFE_PIN_FILE=$(PIN_FILE) \
	  $(call RUN,scripts/check_pins.tcl,check_pins_bad) > $(WORK)/bad/check_pins.log 2>&1
	! WFE_ODB=$(WORK)/bad/pins_bad.odb WFE_PIN_FILE=$(WORK)/bad/pins_bad.pins \
	  $(call RUN,scripts/check_pins.tcl,check_pins_bad_file) >> $(WORK)/bad/check_pins.log 2>&1
	grep -E '^(FAIL |  )' $(WORK)/bad/check_pins.log | sed -E 's/\([-0-9. ]+\)/(x y)/g' \
	  | diff - tests/cases/pins_bad.expected
	@echo "check_pins failed on the bad pins as expected"

# A buffer at every north and south port: the top's own, or the lane's at
# the lane pin straight below or above the port. Sign-off takes the lane as a
# macro and does not see the lane's buffers.
.PHONY: check-port-buffers check-port-buffers-bad
PORT_CHECK = WFE_TOP_ODB=$(1) WFE_LANE_ODB=$(2) \
  openroad -exit -no_init -threads 2 $(CURDIR)/scripts/check_port_buffers.tcl

check-port-buffers:
	$(call PORT_CHECK,$(TOP_CHECK_ODB),$(LANE_CHECK_ODB))

# The lane with one output port's buffer taken out must fail on that port.
check-port-buffers-bad:
	mkdir -p $(WORK)/bad
	WFE_ODB=$(LANE_CHECK_ODB) WFE_BAD_ODB=$(WORK)/bad/port_buffers_bad.odb \
	  openroad -exit -no_init -threads 2 tests/cases/port_buffers_bad.tcl \
	  > $(WORK)/bad/port_buffers_plant.log 2>&1
	! $(call PORT_CHECK,$(TOP_CHECK_ODB),$(WORK)/bad/port_buffers_bad.odb) \
	  > $(WORK)/bad/check_port_buffers.log 2>&1
	grep '^FAIL' $(WORK)/bad/check_port_buffers.log | grep -v '^FAIL PORT' \
	  | sed -E 's/meets [^ ]+ \([^)]*\)/meets CELL/' | diff - tests/cases/port_buffers_bad.expected
	@echo "check_port_buffers failed on the lane port without its buffer as expected"

# Pins of the cut outline against the base outline, each database with its
# pin file, from the timing ECOs' final databases unless named otherwise
COMPARE_BASE_ODB ?= $(WORK)/results/asap7/wfe/eco/6_final.odb
COMPARE_CUT_ODB ?= $(WORK)/results/asap7/wfe/cut_eco/6_final.odb
COMPARE_BASE_PINS ?= $(BASE_RESULTS)/wfe.pins
COMPARE_CUT_PINS ?= $(WORK)/results/asap7/wfe/cut/wfe.pins
COMPARE = WFE_BASE_ODB=$(COMPARE_BASE_ODB) WFE_CUT_ODB=$(1) \
  WFE_BASE_PINS=$(COMPARE_BASE_PINS) WFE_CUT_PINS=$(COMPARE_CUT_PINS) \
  openroad -exit -no_init -threads 2 $(CURDIR)/scripts/compare_outlines.tcl

.PHONY: compare-outlines compare-outlines-bad
compare-outlines:
	@mkdir -p $(WORK)
	$(call COMPARE,$(COMPARE_CUT_ODB)) > $(WORK)/compare_outlines.log 2>&1 \
	  || { cat $(WORK)/compare_outlines.log; exit 1; }
	grep -v '^OpenROAD\|^Features\|^This program\|^license' $(WORK)/compare_outlines.log

# The cut database with one south pin moved by a track must fail on that pin
# alone, against its pin file and against the base outline.
compare-outlines-bad:
	mkdir -p $(WORK)/bad
	WFE_ODB=$(COMPARE_CUT_ODB) WFE_BAD_ODB=$(WORK)/bad/compare_outlines_bad.odb \
	  openroad -exit -no_init -threads 2 tests/cases/compare_outlines_bad.tcl \
	  > $(WORK)/bad/compare_outlines_plant.log 2>&1
	! $(call COMPARE,$(WORK)/bad/compare_outlines_bad.odb) > $(WORK)/bad/compare_outlines.log 2>&1
	grep '^FAIL' $(WORK)/bad/compare_outlines.log | sed -E 's/\([-0-9. ]+\)/(x y)/g' \
	  | diff - tests/cases/compare_outlines_bad.expected
	@echo "compare_outlines failed on the moved south pin as expected"

# Sign-off of both levels from a clean checkout: the lane to its GDS and
# views, the top's floorplan for the lane's feed points, the lane's sign-off,
# the top to its GDS and its sign-off, then our own checks with their planted
# faults (scripts/signoff_levels.sh). RECORD=1 renews runs/signoff.csv.
.PHONY: signoff
signoff:
	scripts/signoff_levels.sh

# The frame unit against its copy whose top key entry is also written on a
# one-row step, a mutant that sign-off's own proof leaves undecided, and the
# planted change that the check must fail on. The proof takes about 10 minutes
# on one core. A planted patch that stops the compile ends sby in ERROR, which
# must not count as caught.
.PHONY: formal
formal:
	scripts/formal_key_entry.sh
	! WORK=build/formal_key_entry_bad scripts/formal_key_entry.sh \
	  $(CURDIR)/tests/cases/top_key_entry_never_written.patch
	grep -qE 'DONE \((FAIL|UNKNOWN)' build/formal_key_entry_bad/sby.log

# The frame unit against its copy with bit 4 of 'guard - row_number' stuck at
# 0 in oldest_entered, a mutant that sign-off's own proof leaves undecided,
# and the planted change (the sign bit stuck at 0) that the check must fail
# on. The proof took 7 min 54 s and 7 min 2 s on one core in two runs, the
# planted change 3 min 46 s and 3 min 2 s, and the target 10 min 5 s in all.
.PHONY: formal-oldest-entered
formal-oldest-entered:
	scripts/formal_frame_mutant.sh oldest_entered
	! WORK=build/formal_oldest_entered_bad scripts/formal_frame_mutant.sh oldest_entered \
	  $(CURDIR)/tests/cases/oldest_entered_sign_bit.patch
	grep -qE 'DONE \((FAIL|UNKNOWN)' build/formal_oldest_entered_bad/sby.log

# The frame unit against its version before the start pointer kept e - b
# (run frame-timing-1), every output and every register of that version equal
# in every cycle after a reset, and the planted change that the check must
# fail on (the slots after a jump turned by one). A planted patch that stops
# the compile also fails the check, so the bad run must leave a signal
# unproved or give a model. The proof took 8 min 14 s on one core.
FRAME_BASE = 54c345ebad0e1e60d0fd603d854e5a92ab8da0db

.PHONY: formal-frame-timing
formal-frame-timing:
	scripts/formal_frame_equiv.sh $(FRAME_BASE)
	! WORK=build/formal_frame_equiv_bad scripts/formal_frame_equiv.sh $(FRAME_BASE) \
	  $(CURDIR)/tests/cases/frame_jump_slots_turned.patch
	grep -qE 'are proven and [1-9][0-9]* are unproven|SAT proof finished - model found' \
	  build/formal_frame_equiv_bad/yosys.log

# The lane clock gate against its contract on the RTL, and two planted faults
# that it must fail on. A patch that stops the compile also fails the check,
# so each bad run must print the bench's own FAIL line.
.PHONY: lane-gate
lane-gate:
	scripts/lane_gate_check.sh
	! WORK=build/lane_gate_no_reset_term scripts/lane_gate_check.sh \
	  $(CURDIR)/tests/cases/lane_gate_no_reset_term.patch
	grep -q '^LANE GATE FAIL' build/lane_gate_no_reset_term/run.log
	! WORK=build/lane_gate_busy_held scripts/lane_gate_check.sh \
	  $(CURDIR)/tests/cases/lane_gate_busy_held.patch
	grep -q '^LANE GATE FAIL' build/lane_gate_busy_held/run.log

# layout pictures for the README, in um per pixel
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_KIND ?= routed
LANE_PICTURE_ODB ?= $(LANE_FINAL_ODB)

.PHONY: picture lane-picture
picture:
	test -f $(PICTURE_ODB)
	WFE_ODB=$(PICTURE_ODB) WFE_PICTURE=$(CURDIR)/runs/wfe_$(PICTURE_KIND).png \
	  WFE_PICTURE_KIND=$(PICTURE_KIND) WFE_PICTURE_RESOLUTION=0.75 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

lane-picture:
	test -f $(LANE_PICTURE_ODB)
	WFE_ODB=$(LANE_PICTURE_ODB) WFE_PICTURE=$(CURDIR)/runs/wfe_lane_$(PICTURE_KIND).png \
	  WFE_PICTURE_KIND=$(PICTURE_KIND) WFE_PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

clean-flow:
	rm -rf $(WORK)

# hand-off views
include flow/views.mk
