# OWN CHECKS OF RELEASE 1.2
# The project's checks on the release 1.2 layouts (the ECO rounds of
# build/lane_r12 and build/classifier_r12), each with its outputs under
# build/release_1_2. The checks are the released ones, pointed at the new
# layouts, parasitics and views; the clock report judges skew across both
# levels against release 1.2's 0.45 ns. The view SDCs are compared with the
# two release 1.2 sign-off runs. make r12-check-NAME runs check NAME, and
# make r12-check-NAME-negative its negative test where it has one.
R12_BUILD = build/release_1_2
R12_TOP_SPEF = build/classifier_r12/spef
R12_CLOCK_SKEW_MAX_NS = 0.45
R12_CHECKS = LANE_FINAL=$(LANE_R12_ECO) TOP_FINAL=$(R12_TOP_ECO) \
             LANE_RESULTS=$(LANE_R12_RESULTS) TOP_RESULTS=$(R12_TOP_RESULTS) LANE_ABSTRACT=$(LANE_R12_ABSTRACT) \
             LANE_SPEF_DIR=$(R12_BUILD)/lane_spef TOP_SPEF_DIR=$(R12_TOP_SPEF) FLAT_DIR=$(R12_BUILD)/flat \
             VIEWS_DIR=$(R12_BUILD)/views VIEWS_LANE_SPEF=$(R12_BUILD)/lane_spef VIEWS_TOP_SPEF=$(R12_TOP_SPEF) \
             VIEWS_SIGNOFF=$(R12_BUILD)/signoff_runs HOLD_AREA_DIR=$(R12_BUILD)/hold_area \
             TAP_DB=$(R12_TOP_ECO)/6_final.odb TAP_SPEF=$(R12_TOP_SPEF)/%.spef TAP_LANE_VIEWS=$(LANE_R12_ABSTRACT) \
             TAP_LOG_DIR=$(R12_BUILD) HTREE_DB=$(R12_TOP_ECO)/6_final.odb HTREE_LOG_DIR=$(R12_BUILD) \
             SCAN_SHIFT_LANE_DB=$(LANE_R12_ECO)/6_final.odb SCAN_SHIFT_TOP_DB=$(R12_TOP_ECO)/6_final.odb \
             SCAN_SHIFT=$(R12_BUILD)/scan_shift CLOCK_SKEW_MAX_NS=$(R12_CLOCK_SKEW_MAX_NS)

r12-check-%:
	@mkdir -p $(R12_BUILD)/signoff_runs
	ln -sfn ../../signoff/lane_r12 $(R12_BUILD)/signoff_runs/lane
	ln -sfn ../../signoff/classifier_r12 $(R12_BUILD)/signoff_runs/classifier
	$(MAKE) --no-print-directory $* $(R12_CHECKS)

# The floorplan check reads each level's placed database for its starting
# utilization and the final layout for pins, layers, macros and chains.
r12-check-floorplan:
	FLOORPLAN_LEVEL=lane FLOORPLAN_DB=$(LANE_R12_ECO)/6_final.odb FLOORPLAN_PLACED_DB=$(LANE_R12_RESULTS)/3_place.odb \
	  FLOORPLAN_MAX_LAYER=$(call LANE_R12_SETTING,MAX_ROUTING_LAYER) \
	  $(OPENROAD) scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=classifier FLOORPLAN_DB=$(R12_TOP_ECO)/6_final.odb FLOORPLAN_PLACED_DB=$(R12_TOP_RESULTS)/3_place.odb \
	  FLOORPLAN_LANE_DB=$(LANE_R12_RESULTS)/3_place.odb FLOORPLAN_MAX_LAYER=$(call R12_TOP_SETTING,MAX_ROUTING_LAYER) \
	  $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: r12-check-floorplan

# SETTINGS CROSSING BOUND
# When the clk side copies the pclk settings after the edge that sets the run
# bit, against when they can first change (scripts/settings_crossing.tcl), on
# the release 1.2 top at the slow corner. The negative test gives pclk a
# 20 ns period, under which the settings can change before the copy, and
# must fail for that reason.
# CROSSING_TOP_DB, CROSSING_TOP_SPEF and CROSSING_LANE_LIB name another
# layout: release 1.1's is build/classifier/results/sky130hd/classifier/patch/
# 6_final.odb with build/eco/spef/slow.spef and build/lane/abstract/lane_slow.lib.
CROSSING_TOP_DB ?= $(R12_TOP_ECO)/6_final.odb
CROSSING_TOP_SPEF ?= $(R12_TOP_SPEF)/slow.spef
CROSSING_LANE_LIB ?= $(LANE_R12_ABSTRACT)/lane_slow.lib
R12_CROSSING = CROSSING_DB=$(CROSSING_TOP_DB) CROSSING_SPEF=$(CROSSING_TOP_SPEF) \
  CROSSING_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS) $(CROSSING_LANE_LIB)" \
  PLATFORM_DIR=$(PLATFORM_DIR)

r12-settings-crossing: $(CROSSING_TOP_SPEF)
	@mkdir -p $(R12_BUILD)
	$(R12_CROSSING) CROSSING_SDC=constraints/classifier.sdc $(OPENROAD) scripts/settings_crossing.tcl \
	  | tee $(R12_BUILD)/settings_crossing.log
	@tail -n 1 $(R12_BUILD)/settings_crossing.log | grep -qx 'CROSSING-BOUND PASS'

# Inside the r12-check- runs the flat checks' rule makes the same file.
ifneq ($(TOP_SPEF_DIR),$(R12_TOP_SPEF))
$(R12_TOP_SPEF)/slow.spef: $(R12_TOP_ECO)/6_final.odb scripts/extract_spef.tcl
	$(call extract_corner,$(R12_TOP_ECO)/6_final.odb,slow,$@)
endif

r12-settings-crossing-negative: $(CROSSING_TOP_SPEF)
	@mkdir -p $(R12_BUILD)
	sed 's/^create_clock -name pclk -period 40.0 /create_clock -name pclk -period 20.0 /' constraints/classifier.sdc \
	  > $(R12_BUILD)/classifier_fast_pclk.sdc
	@grep -q 'pclk -period 20.0' $(R12_BUILD)/classifier_fast_pclk.sdc
	@if $(R12_CROSSING) CROSSING_SDC=$(R12_BUILD)/classifier_fast_pclk.sdc $(OPENROAD) scripts/settings_crossing.tcl \
	     > $(R12_BUILD)/settings_crossing_negative.log 2>&1; then \
	  echo "r12-settings-crossing-negative: the measure passed with a 20 ns pclk"; exit 1; \
	fi
	@grep -q '^CROSSING-BOUND FAIL' $(R12_BUILD)/settings_crossing_negative.log || \
	  { echo "r12-settings-crossing-negative: the measure failed, but not on the margin"; exit 1; }
	@grep '^FIGURE' $(R12_BUILD)/settings_crossing_negative.log
	@echo "r12-settings-crossing-negative: the measure failed on the fast pclk, as it should"

.PHONY: r12-settings-crossing r12-settings-crossing-negative
