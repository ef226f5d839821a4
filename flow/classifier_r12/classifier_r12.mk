# TOP, RELEASE 1.2
# Release 1.1's top (the patched RTL) with the release 1.2 clock subtrees, in
# build/classifier_r12. The lane views come from R12_LANE_VIEWS and
# R12_LANE_ARRIVAL (flow/classifier_r12/config.mk).
R12_TOP_FLOW = $(FLOW) NUM_CORES=$(FLOW_THREADS) DESIGN_CONFIG=flow/classifier_r12/config.mk WORK_HOME=build/classifier_r12
R12_TOP_RESULTS = build/classifier_r12/results/sky130hd/classifier/base
R12_TOP_SETTING = $(shell $(R12_TOP_FLOW) print-$(1) | sed -n 's/^$(1): //p')
R12_TOP_NETLIST ?= $(ECO_SYNTH)
R12_TOP_PRE_ROUTE_REPAIR ?= flow/classifier_r12/pre_route_repair.tcl
R12_LANE_VIEWS ?= build/lane_r12/abstract
R12_LANE_ARRIVAL ?= build/lane_r12/clock_arrival.txt

build/classifier_r12/floorplan.sum: build/classifier_r12/floorplan.settings flow/classifier/pins.tcl \
                                    flow/classifier/macros.tcl flow/classifier/pdn.tcl flow/lib/pins.tcl \
                                    flow/lib/scan_insert.tcl
build/classifier_r12/place.sum: build/classifier_r12/place.settings flow/lib/scan_stitch.tcl flow/lib/tie_padding.tcl
build/classifier_r12/cts.sum: build/classifier_r12/cts.settings constraints/classifier.sdc $(R12_LANE_ARRIVAL) \
                              flow/classifier/htree.tcl flow/classifier_r12/tap_plan.tcl \
                              flow/classifier/clock_subtrees.tcl flow/classifier_r12/clock_subtrees.tcl \
                              flow/lib/tie_padding.tcl flow/lib/post_cts.tcl flow/lib/hold_cells.tcl \
                              flow/lib/stage_summary.tcl flow/lib/functional_summary.tcl
build/classifier_r12/route.sum: build/classifier_r12/route.settings $(R12_TOP_PRE_ROUTE_REPAIR) \
                                flow/classifier_r12/repeater_plan.tcl flow/classifier_r12/repeater_sites.tcl \
                                flow/classifier_r12/post_global_route.tcl flow/classifier_r12/pre_global_route.tcl flow/lib/repeater_moves.tcl \
                                flow/classifier/pre_global_route.tcl flow/classifier/routing_layers.tcl \
                                flow/classifier/die_margins.tcl flow/classifier/pclk_repeater.tcl \
                                flow/classifier/clock_twins.tcl flow/classifier_r12/clock_twins.tcl constraints/classifier.sdc \
                                flow/classifier/htree_route.tcl flow/classifier/htree_wires.tcl \
                                flow/classifier/post_global_route.tcl flow/classifier/lane_abstract.tcl \
                                flow/lib/hold_cells.tcl flow/lib/tie_padding.tcl flow/lib/stage_summary.tcl \
                                flow/lib/functional_summary.tcl

# SYNTHESIS
# The patched synthesis of release 1.1 (make eco-synth) is taken as it is.
build/classifier_r12/synth.done: $(R12_TOP_NETLIST) constraints/classifier.sdc $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
	$(R12_TOP_FLOW) clean_synth
	mkdir -p $(R12_TOP_RESULTS)
	cp $(R12_TOP_NETLIST) $(R12_TOP_RESULTS)/1_2_yosys.v
	cp constraints/classifier.sdc $(R12_TOP_RESULTS)/1_2_yosys.sdc
	touch $@

build/classifier_r12/floorplan.done: build/classifier_r12/synth.done build/classifier_r12/floorplan.sum
	$(R12_TOP_FLOW) do-1_synth
	$(R12_TOP_FLOW) do-floorplan
	touch $@

build/classifier_r12/place.done: build/classifier_r12/floorplan.done build/classifier_r12/place.sum
	$(R12_TOP_FLOW) do-place
	touch $@

build/classifier_r12/cts.done: build/classifier_r12/place.done build/classifier_r12/cts.sum
	$(R12_TOP_FLOW) clean_cts
	$(R12_TOP_FLOW) do-cts
	touch $@

# GLOBAL ROUTE
# Every legalization of the pre-route repair and of the global route's own
# repairs prints its largest move and stops on one over 50 um.
R12_REPEATER_MONITOR = REPEATER_MOVE_REPORT_UM=50 REPEATER_MOVE_LIMIT_UM=50
R12_TOP_REPAIR_LIBS = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS) $(R12_LANE_VIEWS)/lane_slow.lib

build/classifier_r12/global_route.done: build/classifier_r12/cts.done build/classifier_r12/route.sum
	$(R12_TOP_FLOW) clean_route
	RESULTS_DIR=$(R12_TOP_RESULTS) REPAIR_LIBS="$(R12_TOP_REPAIR_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL_SDC=constraints/classifier.sdc DONT_USE_CELLS="$(call R12_TOP_SETTING,DONT_USE_CELLS)" \
	  SETUP_SLACK_MARGIN=$(call R12_TOP_SETTING,SETUP_SLACK_MARGIN) $(R12_REPEATER_MONITOR) \
	  $(FLOW_OPENROAD) $(R12_TOP_PRE_ROUTE_REPAIR) > build/classifier_r12/pre_route_repair.log 2>&1
	$(R12_REPEATER_MONITOR) $(R12_TOP_FLOW) do-5_1_grt
	cp $(R12_TOP_RESULTS)/5_1_grt.sdc $(R12_TOP_RESULTS)/5_1_grt_flow.sdc
	touch $@

# DETAILED ROUTE AND FINISH
# As for the released top: the detailed route's last hook renames cells for
# the SPEF reader and writes 5_1_grt.sdc again, so each route starts from the
# global route's copy.
build/classifier_r12/route.done: build/classifier_r12/global_route.done
	cp $(R12_TOP_RESULTS)/5_1_grt_flow.sdc $(R12_TOP_RESULTS)/5_1_grt.sdc
	$(R12_TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

build/classifier_r12/finish.done: build/classifier_r12/route.done flow/classifier/pre_final_report.tcl \
                                  flow/classifier/held_supplies.tcl flow/classifier/lane_abstract.tcl
	$(R12_TOP_FLOW) do-finish
	$(R12_TOP_FLOW) do-gds
	touch $@

# ECO ROUND
# The released top round (flow/classifier/eco_edits.tcl, eco_routing.tcl) on
# the release 1.2 layout with its own extraction and the lane views of
# release 1.2. Setup is repaired to the release's 0.25 ns and a little more,
# hold to zero; slew with the released 10% margin.
R12_TOP_ECO = build/classifier_r12/results/sky130hd/classifier/eco
R12_TOP_ECO_INPUT = build/classifier_r12/eco_input
R12_TOP_ECO_SPEFS = $(R12_TOP_ECO_INPUT)/slow.spef $(R12_TOP_ECO_INPUT)/fast.spef
$(R12_TOP_ECO_SPEFS): $(R12_TOP_ECO_INPUT)/%.spef: build/classifier_r12/finish.done scripts/extract_spef.tcl
	$(call extract_corner,$(R12_TOP_RESULTS)/6_final.odb,$*,$@)

build/classifier_r12/eco.done: build/classifier_r12/finish.done $(ECO_FILES) flow/classifier/eco_edits.tcl \
                               flow/classifier/pclk_repeater.tcl flow/classifier/clock_twins.tcl \
                               flow/classifier/eco_routing.tcl flow/classifier/htree_wires.tcl \
                               flow/classifier/routing_layers.tcl constraints/classifier.sdc \
                               flow/classifier/pre_final_report.tcl flow/classifier/held_supplies.tcl \
                               flow/classifier/lane_abstract.tcl flow/lib/eco_antennas.tcl \
                               $(R12_TOP_ECO_SPEFS) $(SRAM_FLOW_LIBS)
	mkdir -p $(R12_TOP_ECO)
	rm -f $(R12_TOP_ECO)/eco_route_drc_*.rpt
	ECO_DB=$(R12_TOP_RESULTS)/6_final.odb ECO_SDC=constraints/classifier.sdc ECO_DIR=$(R12_TOP_ECO) $(ECO_COMMON) \
	  SETUP_SLACK_MARGIN=0.3 HOLD_SLACK_MARGIN=0 \
	  ECO_SPEF_SLOW=$(word 1,$(R12_TOP_ECO_SPEFS)) ECO_SPEF_FAST=$(word 2,$(R12_TOP_ECO_SPEFS)) \
	  SLOW_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS) $(R12_LANE_VIEWS)/lane_slow.lib" \
	  FAST_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FLOW_LIBS) $(R12_LANE_VIEWS)/lane_fast.lib" \
	  ECO_EDITS=flow/classifier/eco_edits.tcl ECO_ROUTING_TCL=flow/classifier/eco_routing.tcl \
	  ECO_ROUTE_DRC=build/classifier_r12/reports/sky130hd/classifier/base/5_route_drc.rpt \
	  ECO_REPAIR_DESIGN_ARGS="-slew_margin 10" ECO_REPAIR_TIMING_ARGS=-skip_buffer_removal \
	  DONT_USE_CELLS="$(call R12_TOP_SETTING,DONT_USE_CELLS)" \
	  FILL_CELLS="$(call R12_TOP_SETTING,FILL_CELLS)" $(FLOW_OPENROAD) flow/lib/eco.tcl > $(R12_TOP_ECO)/eco.log 2>&1
	cp $(R12_TOP_RESULTS)/6_1_fill.sdc $(R12_TOP_ECO)/6_1_fill.sdc
	$(R12_TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

r12-route-classifier: build/classifier_r12/route.done
r12-finish-classifier: build/classifier_r12/finish.done
r12-eco-classifier: build/classifier_r12/eco.done

.PHONY: r12-route-classifier r12-finish-classifier r12-eco-classifier

r12-place-classifier: build/classifier_r12/place.done
r12-cts-classifier: build/classifier_r12/cts.done
r12-global-route-classifier: build/classifier_r12/global_route.done

.PHONY: r12-place-classifier r12-cts-classifier r12-global-route-classifier

# CLOCK GROUPS
# Arrival by register group, skew across both levels and the worst setup
# paths of one stage's database (R12_GROUPS_STAGE: 4_cts or 5_1_grt), at the
# slow corner in functional mode on placement parasitics.
R12_GROUPS_STAGE ?= 5_1_grt
R12_GROUPS_DB ?= $(R12_TOP_RESULTS)/$(R12_GROUPS_STAGE).odb

r12-clock-groups-classifier:
	GROUPS_DB=$(R12_GROUPS_DB) GROUPS_SDC=constraints/classifier.sdc GROUPS_LANE_ARRIVAL=$(R12_LANE_ARRIVAL) \
	  GROUPS_LIBS="$(R12_TOP_REPAIR_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) GROUPS_PATHS=20 \
	  $(OPENROAD) scripts/clock_groups.tcl | tee build/classifier_r12/clock_groups_$(notdir $(basename $(R12_GROUPS_DB))).log
	@tail -n 1 build/classifier_r12/clock_groups_$(notdir $(basename $(R12_GROUPS_DB))).log | grep -qx 'CLOCK-GROUPS PASS'

.PHONY: r12-clock-groups-classifier
