# LANE, RELEASE 1.2
# The lane's RTL, floorplan and pins as released, in build/lane_r12.
LANE_R12_FLOW = $(FLOW) NUM_CORES=$(FLOW_THREADS) DESIGN_CONFIG=flow/lane_r12/config.mk WORK_HOME=build/lane_r12
LANE_R12_RESULTS = build/lane_r12/results/sky130hd/lane/base
LANE_R12_SETTING = $(shell $(LANE_R12_FLOW) print-$(1) | sed -n 's/^$(1): //p')

build/lane_r12/synth.sum: $(LANE_SOURCES) build/lane_r12/synth.settings constraints/lane.sdc
build/lane_r12/floorplan.sum: build/lane_r12/floorplan.settings flow/lane/pins.tcl flow/lane/pdn.tcl \
                              flow/lib/pins.tcl flow/lib/scan_insert.tcl
build/lane_r12/place.sum: build/lane_r12/place.settings flow/lib/scan_stitch.tcl flow/lib/tie_padding.tcl \
                          flow/lane/post_global_place.tcl flow/lib/tie_split.tcl flow/lib/scan_in_buffers.tcl \
                          flow/lane_r12/post_global_place.tcl flow/lane_r12/chain_ends.tcl flow/lane_r12/port_registers.tcl
build/lane_r12/cts.sum: build/lane_r12/cts.settings constraints/lane.sdc flow/lib/tie_padding.tcl \
                        flow/lib/post_cts.tcl flow/lib/hold_cells.tcl flow/lib/stage_summary.tcl \
                        flow/lane_r12/post_cts.tcl flow/lane_r12/clock_balance.tcl flow/lane_r12/port_registers.tcl
build/lane_r12/route.sum: build/lane_r12/route.settings flow/lib/pre_global_route.tcl flow/lib/hold_cells.tcl \
                          flow/lane_r12/pre_route_repair.tcl constraints/lane.sdc flow/lib/antenna_repair.tcl \
                          flow/lib/stage_summary.tcl

build/lane_r12/synth.done: build/lane_r12/synth.sum
	$(LANE_R12_FLOW) clean_synth
	$(LANE_R12_FLOW) do-yosys-canonicalize
	$(LANE_R12_FLOW) do-yosys
	$(LANE_R12_FLOW) do-1_synth
	touch $@

build/lane_r12/place.done: build/lane_r12/synth.done build/lane_r12/floorplan.sum build/lane_r12/place.sum
	$(LANE_R12_FLOW) do-floorplan
	$(LANE_R12_FLOW) do-place
	touch $@

build/lane_r12/cts.done: build/lane_r12/place.done build/lane_r12/cts.sum
	$(LANE_R12_FLOW) clean_cts
	$(LANE_R12_FLOW) do-cts
	touch $@

build/lane_r12/global_route.done: build/lane_r12/cts.done build/lane_r12/route.sum
	$(LANE_R12_FLOW) clean_route
	RESULTS_DIR=$(LANE_R12_RESULTS) REPAIR_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL_SDC=constraints/lane.sdc DONT_USE_CELLS="$(call LANE_R12_SETTING,DONT_USE_CELLS)" \
	  SETUP_SLACK_MARGIN=$(call LANE_R12_SETTING,SETUP_SLACK_MARGIN) \
	  $(FLOW_OPENROAD) flow/lane_r12/pre_route_repair.tcl > build/lane_r12/pre_route_repair.log 2>&1
	$(LANE_R12_FLOW) do-5_1_grt
	touch $@

r12-global-route-lane: build/lane_r12/global_route.done

.PHONY: r12-global-route-lane

build/lane_r12/route.done: build/lane_r12/global_route.done
	$(LANE_R12_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

build/lane_r12/finish.done: build/lane_r12/route.done
	$(LANE_R12_FLOW) do-finish
	$(LANE_R12_FLOW) do-gds
	touch $@

# ECO ROUND
# The released lane round on the release 1.2 layout, with its own parasitics.
# Setup is repaired to the release's 0.25 ns and a little more, hold to zero.
LANE_R12_ECO = build/lane_r12/results/sky130hd/lane/eco
LANE_R12_ECO_INPUT = build/lane_r12/eco_input
$(LANE_R12_ECO_INPUT)/slow.spef $(LANE_R12_ECO_INPUT)/fast.spef: $(LANE_R12_ECO_INPUT)/%.spef: build/lane_r12/finish.done \
                                                                    scripts/extract_spef.tcl
	$(call extract_corner,$(LANE_R12_RESULTS)/6_final.odb,$*,$@)

build/lane_r12/eco.done: build/lane_r12/finish.done $(ECO_FILES) flow/lane/eco_edits.tcl flow/lane_r12/eco_edits.tcl flow/lane/eco_routing.tcl \
                         flow/lib/tie_split.tcl flow/lib/scan_in_buffers.tcl flow/lib/pre_global_route.tcl constraints/lane.sdc \
                         $(LANE_R12_ECO_INPUT)/slow.spef $(LANE_R12_ECO_INPUT)/fast.spef
	mkdir -p $(LANE_R12_ECO)
	ECO_DB=$(LANE_R12_RESULTS)/6_final.odb ECO_SDC=constraints/lane.sdc ECO_DIR=$(LANE_R12_ECO) $(ECO_COMMON) \
	  ECO_SPEF_SLOW=$(LANE_R12_ECO_INPUT)/slow.spef ECO_SPEF_FAST=$(LANE_R12_ECO_INPUT)/fast.spef \
	  SLOW_LIB_FILES=$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib FAST_LIB_FILES=$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  ECO_EDITS=flow/lane_r12/eco_edits.tcl ECO_ROUTING_TCL=flow/lane/eco_routing.tcl \
	  ECO_REPAIR_DESIGN_ARGS=-match_cell_footprint ECO_REPAIR_TIMING_ARGS=-match_cell_footprint \
	  SETUP_SLACK_MARGIN=0.3 HOLD_SLACK_MARGIN=0 \
	  MIN_ROUTING_LAYER=$(call LANE_R12_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call LANE_R12_SETTING,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call LANE_R12_SETTING,MIN_CLK_ROUTING_LAYER) \
	  FILL_CELLS="$(call LANE_R12_SETTING,FILL_CELLS)" $(FLOW_OPENROAD) flow/lib/eco.tcl > $(LANE_R12_ECO)/eco.log 2>&1
	cp $(LANE_R12_RESULTS)/6_1_fill.sdc $(LANE_R12_ECO)/6_1_fill.sdc
	$(LANE_R12_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# PARASITICS, VIEWS AND REGISTER ARRIVAL
# As for the released lane, from the ECO round's layout: one corner a
# session for each view.
LANE_R12_SPEF = build/lane_r12/spef
LANE_R12_SPEFS = $(foreach corner,$(FLAT_CORNERS),$(LANE_R12_SPEF)/$(corner).spef)
$(LANE_R12_SPEFS): $(LANE_R12_SPEF)/%.spef: build/lane_r12/eco.done scripts/extract_spef.tcl
	$(call extract_corner,$(LANE_R12_ECO)/6_final.odb,$*,$@)

$(LANE_R12_SPEF)/lane.v: build/lane_r12/eco.done scripts/extract_spef.tcl
	$(call extract_netlist,$(LANE_R12_ECO)/6_final.odb,$@)

LANE_R12_ABSTRACT = build/lane_r12/abstract
LANE_R12_VIEW = ABSTRACT_NAME=lane ABSTRACT_DB=$(LANE_R12_ECO)/6_final.odb ABSTRACT_SDC=constraints/lane.sdc \
                ABSTRACT_DIR=$(LANE_R12_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) flow/lib/abstract.tcl

build/lane_r12/abstract.done: build/lane_r12/eco.done flow/lib/abstract.tcl constraints/lane.sdc flow/lib/pin_antenna.py \
                              $(LANE_R12_SPEFS)
	mkdir -p $(LANE_R12_ABSTRACT)
	ABSTRACT_CORNER=slow ABSTRACT_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  ABSTRACT_SPEF=$(LANE_R12_SPEF)/slow.spef $(LANE_R12_VIEW) > $(LANE_R12_ABSTRACT)/slow.log 2>&1
	ABSTRACT_CORNER=typical ABSTRACT_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  ABSTRACT_SPEF=$(LANE_R12_SPEF)/typical.spef ABSTRACT_LEF=$(LANE_R12_ABSTRACT)/lane_flow.lef \
	  $(LANE_R12_VIEW) > $(LANE_R12_ABSTRACT)/typical.log 2>&1
	ABSTRACT_CORNER=fast ABSTRACT_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  ABSTRACT_SPEF=$(LANE_R12_SPEF)/fast.spef $(LANE_R12_VIEW) > $(LANE_R12_ABSTRACT)/fast.log 2>&1
	PIN_ANTENNA_DB=$(LANE_R12_ECO)/6_final.odb PIN_ANTENNA_LEF=$(LANE_R12_ABSTRACT)/lane_flow.lef \
	  PIN_ANTENNA_OUT=$(LANE_R12_ABSTRACT)/lane.lef openroad -no_init -python -exit flow/lib/pin_antenna.py \
	  > $(LANE_R12_ABSTRACT)/pin_antenna.log 2>&1
	touch $@

build/lane_r12/clock_arrival.txt: build/lane_r12/eco.done scripts/lane_clock_arrival.tcl constraints/lane.sdc $(LANE_R12_SPEFS)
	rm -f $@.new
	$(foreach corner,$(TAP_CORNERS),ARRIVAL_DB=$(LANE_R12_ECO)/6_final.odb ARRIVAL_SPEF=$(LANE_R12_SPEF)/$(corner).spef \
	  ARRIVAL_CORNER=$(corner) \
	  ARRIVAL_LIBS=$(KIT_LIBS)/$(TAP_KIT_$(corner)).lib ARRIVAL_SDC=constraints/lane.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/lane_clock_arrival.tcl | grep '^LANE_CLOCK' >> $@.new &&) true
	mv $@.new $@

r12-route-lane: build/lane_r12/route.done
r12-eco-lane: build/lane_r12/eco.done
r12-abstract-lane: build/lane_r12/abstract.done build/lane_r12/clock_arrival.txt

.PHONY: r12-route-lane r12-eco-lane r12-abstract-lane

# LAYOUT PICTURE
doc/images/lane_r12_routed.png: FORCE
	@mkdir -p $(@D)
	PICTURE_DB=$(LANE_R12_ECO)/6_final.odb PICTURE_FILE=$@ PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl
