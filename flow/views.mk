# Hand-off views of each outline (WFE_OUTLINE), from its timing ECO

FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
FINAL_GDS ?= $(basename $(FINAL_ODB)).gds
FINAL_PINS ?= $(RESULTS)/wfe.pins
VIEWS := $(CURDIR)/build/views/$(WFE_OUTLINE)
VIEW_THREADS := 4
VIEW_CORNERS := slow fast

VIEW_FILES := $(addprefix $(VIEWS)/,wfe.gds wfe.lef wfe.v wfe_pg.v \
  $(foreach corner,$(VIEW_CORNERS),wfe_$(corner).spef wfe_$(corner).lib) \
  wfe_func.sdc wfe_shift.sdc wfe_model.sdc wfe.pins)

.PHONY: views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS)/wfe.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/wfe.pins: $(FINAL_PINS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/wfe_func.sdc: $(SDC)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/wfe_shift.sdc: flow/constraints/shift.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# The timing models keep the driving cell on the data inputs only, because
# write_timing_model would count the clock port's driver into every arc.
$(VIEWS)/wfe_model.sdc: $(SDC)
	@mkdir -p $(VIEWS)
	grep -q '^set_driving_cell .*\[all_inputs\]$$' $<
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@.new
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@.new
	mv $@.new $@

$(VIEWS)/wfe.lef $(VIEWS)/wfe.v $(VIEWS)/wfe_pg.v &: $(FINAL_ODB) \
  scripts/write_abstract.tcl
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/wfe.lef $(VIEWS)/wfe.v $(VIEWS)/wfe_pg.v
	WFE_ODB=$(FINAL_ODB) WFE_VIEWS=$(VIEWS) \
	  $(call RUN,scripts/write_abstract.tcl,views_abstract) NUM_CORES=$(VIEW_THREADS)
	test -s $(VIEWS)/wfe.lef && test -s $(VIEWS)/wfe.v && test -s $(VIEWS)/wfe_pg.v

# One session a corner, slow first. The functional mode holds the scan
# controls at 0, as sign-off reads it.
$(VIEWS)/wfe_%.lib $(VIEWS)/wfe_%.spef: $(FINAL_ODB) $(VIEWS)/wfe_model.sdc \
  scripts/write_timing_view.tcl
	rm -f $(VIEWS)/wfe_$*.lib $(VIEWS)/wfe_$*.spef
	WFE_ODB=$(FINAL_ODB) WFE_CORNER=$* WFE_MODEL_SDC=$(VIEWS)/wfe_model.sdc \
	  WFE_VIEWS=$(VIEWS) $(call RUN,scripts/write_timing_view.tcl,views_$*) \
	  NUM_CORES=$(VIEW_THREADS) WFE_SCAN_FREE=0
	test -s $(VIEWS)/wfe_$*.lib && test -s $(VIEWS)/wfe_$*.spef

$(VIEWS)/wfe_fast.lib: | $(VIEWS)/wfe_slow.lib

# Cells and macros of both levels over the block's core against the
# specification's limit, the top's database (TOP_CHECK_ODB) with the lane's
# (LANE_CHECK_ODB) in each slot. UTILIZATION_STAGE=freeze also holds placed
# databases of the base outline to 50%.
UTILIZATION_STAGE ?=
.PHONY: check-utilization check-utilization-bad top-standin
check-utilization:
	WFE_LANE_ODB=$(LANE_CHECK_ODB) WFE_TOP_ODB=$(TOP_CHECK_ODB) \
	  WFE_UTILIZATION_STAGE=$(UTILIZATION_STAGE) \
	  $(call RUN,scripts/check_utilization.tcl,check_utilization) NUM_CORES=$(VIEW_THREADS)

# The top's core north edge lowered by a fifth of its height, a top database
# that is missing and a lane file that is no database must each fail the
# check. The figure of the first follows the design and is not compared.
check-utilization-bad:
	WFE_ODB=$(TOP_CHECK_ODB) WFE_BAD_ODB=$(WORK)/bad/utilization_bad.odb \
	  $(call RUN,tests/cases/utilization_bad.tcl,utilization_bad) NUM_CORES=$(VIEW_THREADS)
	rm -f $(WORK)/bad/utilization_missing.odb
	! WFE_LANE_ODB=$(LANE_CHECK_ODB) WFE_TOP_ODB=$(WORK)/bad/utilization_bad.odb \
	  $(call RUN,scripts/check_utilization.tcl,check_utilization_bad) NUM_CORES=$(VIEW_THREADS) \
	  > $(WORK)/bad/check_utilization.log 2>&1
	! WFE_LANE_ODB=$(LANE_CHECK_ODB) WFE_TOP_ODB=$(WORK)/bad/utilization_missing.odb \
	  $(call RUN,scripts/check_utilization.tcl,check_utilization_missing) NUM_CORES=$(VIEW_THREADS) \
	  >> $(WORK)/bad/check_utilization.log 2>&1
	! WFE_LANE_ODB=$(CURDIR)/tests/cases/utilization_bad.tcl WFE_TOP_ODB=$(TOP_CHECK_ODB) \
	  $(call RUN,scripts/check_utilization.tcl,check_utilization_unread) NUM_CORES=$(VIEW_THREADS) \
	  >> $(WORK)/bad/check_utilization.log 2>&1
	grep '^FAIL' $(WORK)/bad/check_utilization.log \
	  | sed -E 's/^FAIL utilization [0-9.]+%/FAIL utilization N%/' \
	  | diff - tests/cases/utilization_bad.expected
	@echo "check_utilization failed on the bad cases as expected"

# Until the top's flow writes a layout, the checks of both levels can take a
# stand-in: the top's netlist with an abstract of LANE_CHECK_ODB in each lane
# slot (TOP_CHECK_ODB=$(TOP_STANDIN)).
STANDIN := $(WORK)/standin
TOP_STANDIN := $(STANDIN)/wfe.odb
top-standin: $(TOP_NETLIST)
	mkdir -p $(STANDIN)
	WFE_ODB=$(LANE_CHECK_ODB) WFE_VIEWS=$(STANDIN) \
	  $(call LANE_RUN,scripts/write_abstract.tcl,standin_abstract) NUM_CORES=$(VIEW_THREADS)
	perl -0pe 's/\bwfe_lane\s+#\((?:[^()]|\([^()]*\))*\)/wfe_lane/g' $(TOP_NETLIST) \
	  > $(STANDIN)/wfe_top.v
	WFE_TOP_NETLIST=$(STANDIN)/wfe_top.v WFE_LANE_LEF=$(STANDIN)/wfe_lane.lef \
	  WFE_STANDIN_ODB=$(TOP_STANDIN) $(call RUN,tests/cases/top_standin.tcl,top_standin) \
	  NUM_CORES=$(VIEW_THREADS)

# Lane views for the top: abstract, netlists, GDS and a timing model for each
# corner, written from the lane's final database
LANE_FINAL_ODB ?= $(LANE_VT_RESULTS)/6_final.odb
LANE_VIEWS := $(CURDIR)/build/views/wfe_lane
LANE_VIEW_CORNERS := $(VIEW_CORNERS) typical
LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/,wfe_lane.gds wfe_lane.lef \
  wfe_lane.v wfe_lane_pg.v \
  $(foreach corner,$(LANE_VIEW_CORNERS),wfe_lane_$(corner).spef wfe_lane_$(corner).lib) \
  wfe_lane_model.sdc wfe_lane.pins)

.PHONY: lane-views
lane-views: $(LANE_VIEW_FILES)
	@ls -l $(LANE_VIEW_FILES)

$(LANE_VIEWS)/wfe_lane.gds: $(basename $(LANE_FINAL_ODB)).gds
	@mkdir -p $(LANE_VIEWS)
	cp $< $@

$(LANE_VIEWS)/wfe_lane.pins: $(LANE_RESULTS)/wfe_lane.pins
	@mkdir -p $(LANE_VIEWS)
	cp $< $@

$(LANE_VIEWS)/wfe_lane_model.sdc: $(LANE_SDC)
	@mkdir -p $(LANE_VIEWS)
	grep -q '^set_driving_cell .*\[all_inputs\]$$' $<
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@.new
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@.new
	mv $@.new $@

$(LANE_VIEWS)/wfe_lane.lef $(LANE_VIEWS)/wfe_lane.v $(LANE_VIEWS)/wfe_lane_pg.v &: \
  $(LANE_FINAL_ODB) scripts/write_abstract.tcl
	@mkdir -p $(LANE_VIEWS)
	rm -f $(LANE_VIEWS)/wfe_lane.lef $(LANE_VIEWS)/wfe_lane.v $(LANE_VIEWS)/wfe_lane_pg.v
	WFE_ODB=$(LANE_FINAL_ODB) WFE_VIEWS=$(LANE_VIEWS) \
	  $(call LANE_RUN,scripts/write_abstract.tcl,views_abstract) NUM_CORES=$(VIEW_THREADS)
	test -s $(LANE_VIEWS)/wfe_lane.lef && test -s $(LANE_VIEWS)/wfe_lane.v

# One session a corner, slow first, with the scan enable held at 0 as
# sign-off reads the functional mode.
$(LANE_VIEWS)/wfe_lane_%.lib $(LANE_VIEWS)/wfe_lane_%.spef: $(LANE_FINAL_ODB) \
  $(LANE_VIEWS)/wfe_lane_model.sdc scripts/write_timing_view.tcl
	rm -f $(LANE_VIEWS)/wfe_lane_$*.lib $(LANE_VIEWS)/wfe_lane_$*.spef
	WFE_ODB=$(LANE_FINAL_ODB) WFE_CORNER=$* WFE_MODEL_SDC=$(LANE_VIEWS)/wfe_lane_model.sdc \
	  WFE_VIEWS=$(LANE_VIEWS) $(call LANE_RUN,scripts/write_timing_view.tcl,views_$*) \
	  NUM_CORES=$(VIEW_THREADS) WFE_SCAN_FREE=0
	test -s $(LANE_VIEWS)/wfe_lane_$*.lib && test -s $(LANE_VIEWS)/wfe_lane_$*.spef

$(LANE_VIEWS)/wfe_lane_fast.lib: | $(LANE_VIEWS)/wfe_lane_slow.lib
$(LANE_VIEWS)/wfe_lane_typical.lib: | $(LANE_VIEWS)/wfe_lane_fast.lib

# Flat timing across both levels from each level's sign-off output: both
# netlists, the top's parasitics and the lane's read at each lane instance,
# both modes at the slow and the fast corner. The FLAT_* variables can name
# other files, such as those of flat-timing-inputs.
TOP_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/wfe
LANE_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/wfe_lane
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
FLAT_LANE_NETLIST ?= $(LANE_SIGNOFF_OUT)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(TOP_SIGNOFF_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(TOP_SIGNOFF_OUT)/parasitics/FF.spef
FLAT_LANE_SPEF_slow ?= $(LANE_SIGNOFF_OUT)/parasitics/SS.spef
FLAT_LANE_SPEF_fast ?= $(LANE_SIGNOFF_OUT)/parasitics/FF.spef
FLAT_SDC_func := $(CURDIR)/flow/constraints/func.sdc
FLAT_SDC_shift := $(CURDIR)/flow/constraints/shift.sdc
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing flat-timing-inputs $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

# The functional mode holds the scan controls at 0, as sign-off reads it.
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	mkdir -p $(WORK)/flat
	WFE_MODE=$(word 1,$(subst -, ,$*)) WFE_CORNER=$(word 2,$(subst -, ,$*)) \
	  WFE_SDC=$(FLAT_SDC_$(word 1,$(subst -, ,$*))) \
	  WFE_SDC_OUT=$(WORK)/flat/$(WFE_OUTLINE)_$*.sdc \
	  WFE_TOP_NETLIST=$(FLAT_TOP_NETLIST) WFE_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  WFE_TOP_SPEF=$(FLAT_TOP_SPEF_$(word 2,$(subst -, ,$*))) \
	  WFE_LANE_SPEF=$(FLAT_LANE_SPEF_$(word 2,$(subst -, ,$*))) \
	  $(call RUN,scripts/flat_timing.tcl,flat_timing_$*) NUM_CORES=$(VIEW_THREADS) \
	  WFE_SCAN_FREE=$(if $(filter func-%,$*),0,1)

# Budgets that count from the ideal clock edge, as the functional
# constraints read before the clocks were propagated, must fail the run, and
# so must a lane's parasitics without the net of its chain input scan_in[0].
.PHONY: flat-timing-bad
flat-timing-bad:
	mkdir -p $(WORK)/bad
	sed -E 's/\[at_mean_arrival (clk|pclk)\]/[list -clock \1]/' flow/constraints/func.sdc \
	  > $(WORK)/bad/flat_ideal.sdc
	! grep -n at_mean_arrival $(WORK)/bad/flat_ideal.sdc
	! $(MAKE) --no-print-directory flat-timing-func-fast FLAT_SDC_func=$(WORK)/bad/flat_ideal.sdc \
	  > $(WORK)/bad/flat_timing.log 2>&1
	grep '^FAIL flat timing: ' $(WORK)/bad/flat_timing.log | sed -E 's/[0-9]+ of [0-9]+/N of M/' \
	  | diff - tests/cases/flat_timing_bad.expected
	@echo "flat timing failed on budgets from the ideal clock edge as expected"
	perl -0pe 's/\*D_NET [^\n]*\n\*CONN\n\*P scan_in\[0\] I\n.*?\*END\n//s' \
	  $(FLAT_LANE_SPEF_fast) > $(WORK)/bad/lane_no_scan_in.spef
	! cmp -s $(FLAT_LANE_SPEF_fast) $(WORK)/bad/lane_no_scan_in.spef
	! $(MAKE) --no-print-directory flat-timing-func-fast \
	  FLAT_LANE_SPEF_fast=$(WORK)/bad/lane_no_scan_in.spef > $(WORK)/bad/flat_unannotated.log 2>&1
	grep '^FAIL flat timing: ' $(WORK)/bad/flat_unannotated.log | sed -E 's/[0-9]+/N/g' \
	  | diff - tests/cases/flat_unannotated_bad.expected
	@echo "flat timing failed on a lane net without parasitics as expected"

# Netlists and placement-estimated parasitics of the CI-placed lane and the
# top's stand-in, to try the flat run before the levels are routed
flat-timing-inputs: top-standin
	for corner in $(VIEW_CORNERS); do \
	  WFE_ODB=$(LANE_CHECK_ODB) WFE_CORNER=$$corner WFE_OUT=$(STANDIN) \
	    $(call LANE_RUN,tests/cases/flat_timing_inputs.tcl,flat_timing_inputs_$$corner) \
	    NUM_CORES=$(VIEW_THREADS) || exit 1; \
	  WFE_ODB=$(TOP_STANDIN) WFE_CORNER=$$corner WFE_OUT=$(STANDIN) \
	    $(call RUN,tests/cases/flat_timing_inputs.tcl,flat_timing_inputs_$$corner) \
	    NUM_CORES=$(VIEW_THREADS) || exit 1; \
	done

# Mean clock arrival at the lane's registers from its clk pin, at each
# corner, for the top's tree (WFE_LANE_INSERTION)
.PHONY: lane-insertion
lane-insertion: $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/wfe_lane_$(corner).spef)
	for corner in $(VIEW_CORNERS); do \
	  WFE_ODB=$(LANE_FINAL_ODB) WFE_CORNER=$$corner WFE_SPEF=$(LANE_VIEWS)/wfe_lane_$$corner.spef \
	    $(call LANE_RUN,scripts/lane_insertion.tcl,lane_insertion_$$corner) \
	    NUM_CORES=$(VIEW_THREADS) || exit 1; \
	done
	grep -h '^LANE INSERTION' $(LANE_LOGS)/lane_insertion_*.log
