# LANE, RELEASE 1.2
# The lane's RTL, floorplan and pins as released, in build/lane_r12.
LANE_R12_FLOW = $(FLOW) NUM_CORES=$(FLOW_THREADS) DESIGN_CONFIG=flow/lane_r12/config.mk WORK_HOME=build/lane_r12
LANE_R12_RESULTS = build/lane_r12/results/sky130hd/lane/base
LANE_R12_SETTING = $(shell $(LANE_R12_FLOW) print-$(1) | sed -n 's/^$(1): //p')

build/lane_r12/synth.sum: $(LANE_SOURCES) build/lane_r12/synth.settings constraints/lane.sdc
build/lane_r12/floorplan.sum: build/lane_r12/floorplan.settings flow/lane/pins.tcl flow/lane/pdn.tcl \
                              flow/lib/pins.tcl flow/lib/scan_insert.tcl
build/lane_r12/place.sum: build/lane_r12/place.settings flow/lib/scan_stitch.tcl flow/lib/tie_padding.tcl \
                          flow/lane/post_global_place.tcl flow/lib/tie_split.tcl flow/lib/scan_in_buffers.tcl
build/lane_r12/cts.sum: build/lane_r12/cts.settings constraints/lane.sdc flow/lib/tie_padding.tcl \
                        flow/lib/post_cts.tcl flow/lib/hold_cells.tcl flow/lib/stage_summary.tcl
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
