NUM_CORES ?= 8
SHELL = bash
.SHELLFLAGS = -o pipefail -c
export TMPDIR = /tmp

# The flow's own make runs its steps one at a time. Given several goals under a
# parallel parent make, it would start a stage before the one it reads from.
# The detailed router's result depends on its thread count, so both levels'
# flows, their repairs and their ECO rounds run at a fixed count of eight,
# whatever NUM_CORES is; NUM_CORES sets the threads of the checks.
FLOW_THREADS = 8
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
LANE_FLOW = $(FLOW) NUM_CORES=$(FLOW_THREADS) DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=build/lane
TOP_FLOW = $(FLOW) NUM_CORES=$(FLOW_THREADS) DESIGN_CONFIG=flow/classifier/config.mk WORK_HOME=build/classifier
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
FLOW_OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

include flow/lane/sources.mk
include flow/classifier/sources.mk

-include model/model.mk
include scripts/four_state.mk
include scripts/scan_shift.mk

# SRAM VIEWS FOR THE FLOW
build/classifier/views/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed -e "/max_transition *: *0.04 *;/d" $< > $@

# The kit's SRAM LEFs carry no antenna values, so the antenna repair would not
# see the gates behind their inputs. The run-time copies give each input the
# gate area that the repair protects.
build/classifier/views/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed -e "/DIRECTION INPUT ;/a\\      ANTENNAGATEAREA 0.06 ;" $< > $@

.PHONY: synth-lane place-lane abstract-lane synth-classifier place-classifier \
        trial check-floorplan check-floorplan-negative ci-flow pictures test FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the content behind it changes, so a stage
# reruns after a real edit and not after a checkout that only moved timestamps.
build/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stamp of the settings that each stage reads, as the flow resolves them, so
# that an edit to one stage's part of a configuration leaves the stages before
# it alone.
synth_SETTINGS = DESIGN_NAME VERILOG_FILES SDC_FILE SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_ARGS \
                 SYNTH_BLACKBOXES SYNTH_CANONICALIZE_TCL ABC_AREA ADDER_MAP_FILE LIB_FILES ADDITIONAL_LIBS \
                 DONT_USE_CELLS VERILOG_TOP_PARAMS
floorplan_SETTINGS = DIE_AREA CORE_AREA FOOTPRINT_TCL PDN_TCL MACRO_PLACEMENT_TCL POST_FLOORPLAN_TCL \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
                     SCAN_EN_FREE
place_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN BUFFER_PORTS_ARGS SKIP_REPORT_METRICS SCAN_CHAINS \
                 POST_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL
cts_SETTINGS = PRE_CTS_TCL CTS_ARGS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL LEVEL_SDC_FILE SETUP_SLACK_MARGIN \
               HOLD_SLACK_MARGIN LANE_CLOCK_ARRIVAL
route_SETTINGS = SKIP_INCREMENTAL_REPAIR GLOBAL_ROUTE_ARGS PRE_GLOBAL_ROUTE_TCL SKIP_ANTENNA_REPAIR \
                 POST_GLOBAL_ROUTE_TCL MAX_REPAIR_ANTENNAS_ITER_DRT POST_DETAIL_ROUTE_TCL ADDITIONAL_GDS

build/%.settings: FORCE
	@mkdir -p $(@D)
	@$(FLOW) DESIGN_CONFIG=flow/$(*D)/config.mk WORK_HOME=build/$(*D) $(addprefix print-,$($(*F)_SETTINGS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# TRIAL SYNTHESIS
TRIAL_TREES = 6 7 8 9 10
TRIAL_FLOW = $(FLOW) WORK_HOME=build/trial NUM_CORES=1
TRIAL_RESULTS = build/trial/results/sky130hd
TYPICAL_LIB = $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_FLOW_LIBS = build/classifier/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                 build/classifier/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_FLOW_LEFS = build/classifier/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                 build/classifier/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

build/trial/trees_%.txt: build/trial/lane.sum
	$(TRIAL_FLOW) DESIGN_CONFIG=flow/lane/config.mk FLOW_VARIANT=trees_$* clean_synth
	$(TRIAL_FLOW) DESIGN_CONFIG=flow/lane/config.mk FLOW_VARIANT=trees_$* \
	  VERILOG_TOP_PARAMS="TREES $*" $(TRIAL_RESULTS)/lane/trees_$*/1_2_yosys.v
	REPORT_LIBS="$(TYPICAL_LIB)" REPORT_TOP=lane \
	  REPORT_NETLIST=$(TRIAL_RESULTS)/lane/trees_$*/1_2_yosys.v \
	  sta -no_init -exit flow/lib/cell_report.tcl | grep '^SIZE' | sed 's/^SIZE/lane trees $*/' > $@

build/trial/top.txt: build/trial/top.sum $(SRAM_FLOW_LIBS)
	$(TRIAL_FLOW) DESIGN_CONFIG=flow/classifier/config.mk FLOW_VARIANT=trial clean_synth
	$(TRIAL_FLOW) DESIGN_CONFIG=flow/classifier/config.mk FLOW_VARIANT=trial \
	  $(TRIAL_RESULTS)/classifier/trial/1_2_yosys.v
	REPORT_LIBS="$(TYPICAL_LIB) $(SRAM_FLOW_LIBS)" REPORT_TOP=classifier \
	  REPORT_NETLIST=$(TRIAL_RESULTS)/classifier/trial/1_2_yosys.v \
	  sta -no_init -exit flow/lib/cell_report.tcl | grep '^SIZE' | sed 's/^SIZE/classifier own/' > $@

build/trial/lane.sum: $(LANE_SOURCES) flow/lane/config.mk constraints/lane.sdc
build/trial/top.sum: $(TOP_SOURCES) $(LANE_SOURCES) flow/classifier/config.mk constraints/classifier.sdc

trial: $(foreach trees,$(TRIAL_TREES),build/trial/trees_$(trees).txt) build/trial/top.txt
	@cat $^

# LANE
LANE_RESULTS = build/lane/results/sky130hd/lane/base
# The lane's final layout is its ECO round on the flow's own (lane-18): the
# flow's layout left two nets over the slew and capacitance limits.
LANE_FINAL = $(LANE_ECO)
LANE_ECO = build/lane/results/sky130hd/lane/eco

build/lane/synth.sum: $(LANE_SOURCES) build/lane/synth.settings constraints/lane.sdc
build/lane/floorplan.sum: build/lane/floorplan.settings flow/lane/pins.tcl flow/lane/pdn.tcl \
                          flow/lib/pins.tcl flow/lib/scan_insert.tcl
build/lane/place.sum: build/lane/place.settings flow/lib/scan_stitch.tcl flow/lib/tie_padding.tcl flow/lane/post_global_place.tcl \
                      flow/lib/tie_split.tcl flow/lib/scan_in_buffers.tcl

build/lane/synth.done: build/lane/synth.sum
	$(LANE_FLOW) clean_synth
	$(LANE_FLOW) do-yosys-canonicalize
	$(LANE_FLOW) do-yosys
	$(LANE_FLOW) do-1_synth
	touch $@

build/lane/floorplan.done: build/lane/synth.done build/lane/floorplan.sum
	$(LANE_FLOW) do-floorplan
	touch $@

build/lane/global_place.done: build/lane/floorplan.done build/lane/place.sum
	$(LANE_FLOW) do-3_1_place_gp_skip_io
	$(LANE_FLOW) do-3_2_place_iop
	$(LANE_FLOW) do-3_3_place_gp
	touch $@

build/lane/place.done: build/lane/global_place.done
	$(LANE_FLOW) do-3_4_place_resized
	$(LANE_FLOW) do-3_5_place_dp
	$(LANE_FLOW) do-3_place do-3_place.sdc
	touch $@

synth-lane: build/lane/synth.done
place-lane: build/lane/place.done

# LANE ABSTRACT
# Each corner's Liberty is written in a session of its own, from the routed
# lane and that corner's extracted parasitics (scripts/flat.mk extracts them).
LANE_ABSTRACT = build/lane/abstract
ABSTRACT = ABSTRACT_NAME=lane ABSTRACT_DB=$(LANE_FINAL)/6_final.odb ABSTRACT_SDC=constraints/lane.sdc \
           ABSTRACT_DIR=$(LANE_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) flow/lib/abstract.tcl

# The abstract LEF carries no antenna values, so each pin gets the gate and
# diffusion areas that its net holds inside the routed lane
# (flow/lib/pin_antenna.py).
build/lane/abstract.done: build/lane/eco.done flow/lib/abstract.tcl constraints/lane.sdc flow/lib/pin_antenna.py \
                          build/lane/spef/slow.spef build/lane/spef/typical.spef build/lane/spef/fast.spef
	mkdir -p $(LANE_ABSTRACT)
	ABSTRACT_CORNER=slow ABSTRACT_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  ABSTRACT_SPEF=build/lane/spef/slow.spef $(ABSTRACT) > $(LANE_ABSTRACT)/slow.log 2>&1
	ABSTRACT_CORNER=typical ABSTRACT_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  ABSTRACT_SPEF=build/lane/spef/typical.spef ABSTRACT_LEF=$(LANE_ABSTRACT)/lane_flow.lef \
	  $(ABSTRACT) > $(LANE_ABSTRACT)/typical.log 2>&1
	ABSTRACT_CORNER=fast ABSTRACT_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  ABSTRACT_SPEF=build/lane/spef/fast.spef $(ABSTRACT) > $(LANE_ABSTRACT)/fast.log 2>&1
	PIN_ANTENNA_DB=$(LANE_FINAL)/6_final.odb PIN_ANTENNA_LEF=$(LANE_ABSTRACT)/lane_flow.lef \
	  PIN_ANTENNA_OUT=$(LANE_ABSTRACT)/lane.lef openroad -no_init -python -exit flow/lib/pin_antenna.py \
	  > $(LANE_ABSTRACT)/pin_antenna.log 2>&1
	touch $@

abstract-lane: build/lane/abstract.done

# TOP
TOP_RESULTS = build/classifier/results/sky130hd/classifier/base
# The top's final layout is its ECO round on the flow's own (top-29 in runs/):
# one net over the slew limit, mended by resizing its driver.
TOP_ECO = build/classifier/results/sky130hd/classifier/eco
TOP_FINAL = $(TOP_ECO)

build/classifier/synth.sum: $(TOP_SOURCES) $(LANE_SOURCES) build/classifier/synth.settings \
                            flow/classifier/blackbox.tcl constraints/classifier.sdc
build/classifier/floorplan.sum: build/classifier/floorplan.settings flow/classifier/pins.tcl flow/classifier/macros.tcl \
                                flow/classifier/pdn.tcl flow/lib/pins.tcl flow/lib/scan_insert.tcl
build/classifier/place.sum: build/classifier/place.settings flow/lib/scan_stitch.tcl flow/lib/tie_padding.tcl

# The top's netlist is linked once the lane abstract exists, so the database
# of synthesis is written with the floorplan.
build/classifier/synth.done: build/classifier/synth.sum $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) do-yosys-canonicalize
	$(TOP_FLOW) do-yosys
	touch $@

build/classifier/floorplan.done: build/classifier/synth.done build/lane/abstract.done build/classifier/floorplan.sum
	$(TOP_FLOW) do-1_synth
	$(TOP_FLOW) do-floorplan
	touch $@

build/classifier/place.done: build/classifier/floorplan.done build/classifier/place.sum
	$(TOP_FLOW) do-place
	touch $@

synth-classifier: build/classifier/synth.done
place-classifier: build/classifier/place.done

# CHECKS
# The floorplan check reads the routing layer from the level's own settings,
# so a wrong setting fails it as a moved pin would.
LANE_SETTING = $(shell $(LANE_FLOW) print-$(1) | sed -n 's/^$(1): //p')
TOP_SETTING = $(shell $(TOP_FLOW) print-$(1) | sed -n 's/^$(1): //p')

ci-flow: build/lane/global_place.done
	CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/lane.sdc CHECK_CORNERS="slow fast" \
	  SLOW_LIB_FILES=$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  FAST_LIB_FILES=$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  $(OPENROAD) flow/lib/check_placed.tcl
	FLOORPLAN_LEVEL=lane FLOORPLAN_DB=$(LANE_RESULTS)/3_3_place_gp.odb \
	  FLOORPLAN_MAX_LAYER=$(call LANE_SETTING,MAX_ROUTING_LAYER) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: build/lane/place.done build/classifier/place.done
	FLOORPLAN_LEVEL=lane FLOORPLAN_DB=$(LANE_RESULTS)/3_place.odb \
	  FLOORPLAN_MAX_LAYER=$(call LANE_SETTING,MAX_ROUTING_LAYER) \
	  $(OPENROAD) scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=classifier FLOORPLAN_DB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_LANE_DB=$(LANE_RESULTS)/3_place.odb \
	  FLOORPLAN_MAX_LAYER=$(call TOP_SETTING,MAX_ROUTING_LAYER) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail when the lane is set to route on met5, and for that reason.
# It reads the lane after global placement, so that CI can run it.
check-floorplan-negative: build/lane/global_place.done
	@if FLOORPLAN_LEVEL=lane FLOORPLAN_DB=$(LANE_RESULTS)/3_3_place_gp.odb FLOORPLAN_MAX_LAYER=met5 \
	     $(OPENROAD) scripts/check_floorplan.tcl > build/lane/check_floorplan_negative.log 2>&1; then \
	  echo "check-floorplan-negative: the check passed a lane set to route on met5"; exit 1; \
	fi
	@grep '^FAIL' build/lane/check_floorplan_negative.log
	@grep -q '^FAIL the flow routes up to met5, not met4' build/lane/check_floorplan_negative.log || \
	  { echo "check-floorplan-negative: the check failed, but not on the routing layer"; exit 1; }
	@echo "check-floorplan-negative: the check failed on the wrong setting, as it should"

# LAYOUT PICTURES
# Committed under doc/images, made from the placed or routed databases by these
# targets; PICTURE_VARIANT picks the flow's own layout (base) or its ECO (eco).
PICTURE_VARIANT ?= base
doc/images/%_placed.png: FORCE
	@mkdir -p $(@D)
	PICTURE_DB=build/$*/results/sky130hd/$*/base/3_place.odb PICTURE_FILE=$@ PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl

doc/images/%_routed.png: FORCE
	@mkdir -p $(@D)
	PICTURE_DB=build/$*/results/sky130hd/$*/$(PICTURE_VARIANT)/6_final.odb PICTURE_FILE=$@ PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl

# The final layout of each level is its ECO round.
doc/images/lane_routed.png: PICTURE_VARIANT = eco
doc/images/classifier_routed.png: PICTURE_VARIANT = eco

pictures: doc/images/lane_routed.png doc/images/classifier_routed.png

# TEST
# What CI runs: see scripts/run_tests.sh.
test:
	bash scripts/run_tests.sh

# LANE CLOCK TREE AND ROUTING
build/lane/cts.sum: build/lane/cts.settings constraints/lane.sdc flow/lib/tie_padding.tcl \
                    flow/lib/post_cts.tcl flow/lib/hold_cells.tcl flow/lib/stage_summary.tcl
build/lane/route.sum: build/lane/route.settings flow/lib/pre_global_route.tcl flow/lib/hold_cells.tcl flow/lane/pre_route_repair.tcl constraints/lane.sdc \
                      flow/lib/antenna_repair.tcl flow/lib/stage_summary.tcl

build/lane/cts.done: build/lane/place.done build/lane/cts.sum
	$(LANE_FLOW) clean_cts
	$(LANE_FLOW) do-cts
	touch $@

build/lane/global_route.done: build/lane/cts.done build/lane/route.sum
	$(LANE_FLOW) clean_route
	RESULTS_DIR=$(LANE_RESULTS) REPAIR_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SDC=constraints/lane.sdc \
	  DONT_USE_CELLS="$(call LANE_SETTING,DONT_USE_CELLS)" \
	  $(FLOW_OPENROAD) flow/lane/pre_route_repair.tcl > build/lane/pre_route_repair.log 2>&1
	$(LANE_FLOW) do-5_1_grt
	touch $@

build/lane/route.done: build/lane/global_route.done
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

build/lane/finish.done: build/lane/route.done
	$(LANE_FLOW) do-finish
	$(LANE_FLOW) do-gds
	touch $@

# ECO ROUNDS
# flow/lib/eco.tcl repairs a routed database from its own extraction: the
# level's edits, repair, legalization of new and resized cells, a route of the
# changed nets alone and antenna rounds. The flow's final report and GDS then
# run on it as the variant eco. Settings of one ECO run, with its level's
# libraries, parasitics and edits given per target.
ECO_COMMON = SETUP_SLACK_MARGIN=0.1 HOLD_SLACK_MARGIN=0.05 PLATFORM_DIR=$(PLATFORM_DIR) ECO_CORNERS="slow fast" \
             ECO_ANTENNA_ROUNDS=3 ECO_DRT_ITERATIONS=10 ECO_DRT_PASSES=3 ECO_FULL_ROUTE=0
ECO_FILES = flow/lib/eco.tcl flow/lib/eco_fill.tcl flow/lib/hold_cells.tcl flow/lib/tie_padding.tcl

# LANE ECO
# A sign-off run of electrical and slack on lane-17 found slew and
# capacitance over the limits on two nets alone, with setup and hold passing
# (0.054 and 0.041 ns), so the round repairs design rules only: with no slack
# margins, timing repair changes nothing that does not fail.
LANE_ECO_INPUT = build/lane/eco_input
$(LANE_ECO_INPUT)/slow.spef $(LANE_ECO_INPUT)/fast.spef: $(LANE_ECO_INPUT)/%.spef: build/lane/finish.done scripts/extract_spef.tcl
	$(call extract_corner,$(LANE_RESULTS)/6_final.odb,$*,$@)

build/lane/eco.done: build/lane/finish.done $(ECO_FILES) flow/lane/eco_edits.tcl flow/lane/eco_routing.tcl flow/lib/tie_split.tcl flow/lib/scan_in_buffers.tcl \
                     flow/lib/pre_global_route.tcl constraints/lane.sdc $(LANE_ECO_INPUT)/slow.spef $(LANE_ECO_INPUT)/fast.spef
	mkdir -p $(LANE_ECO)
	ECO_DB=$(LANE_RESULTS)/6_final.odb ECO_SDC=constraints/lane.sdc ECO_DIR=$(LANE_ECO) $(ECO_COMMON) \
	  ECO_SPEF_SLOW=$(LANE_ECO_INPUT)/slow.spef ECO_SPEF_FAST=$(LANE_ECO_INPUT)/fast.spef \
	  SLOW_LIB_FILES=$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib FAST_LIB_FILES=$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  ECO_EDITS=flow/lane/eco_edits.tcl ECO_ROUTING_TCL=flow/lane/eco_routing.tcl \
	  ECO_REPAIR_DESIGN_ARGS=-match_cell_footprint ECO_REPAIR_TIMING_ARGS=-match_cell_footprint \
	  SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=0 \
	  MIN_ROUTING_LAYER=$(call LANE_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call LANE_SETTING,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call LANE_SETTING,MIN_CLK_ROUTING_LAYER) \
	  FILL_CELLS="$(call LANE_SETTING,FILL_CELLS)" $(FLOW_OPENROAD) flow/lib/eco.tcl > $(LANE_ECO)/eco.log 2>&1
	cp $(LANE_RESULTS)/6_1_fill.sdc $(LANE_ECO)/6_1_fill.sdc
	$(LANE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

eco-lane: build/lane/eco.done

cts-lane: build/lane/cts.done
route-lane: build/lane/route.done
finish-lane: build/lane/finish.done

.PHONY: cts-lane route-lane finish-lane eco-lane

# TOP CLOCK TREE AND ROUTING
build/classifier/cts.sum: build/classifier/cts.settings constraints/classifier.sdc \
                          flow/classifier/htree.tcl flow/classifier/clock_subtrees.tcl build/lane/clock_arrival.txt \
                          flow/lib/tie_padding.tcl flow/lib/post_cts.tcl flow/lib/hold_cells.tcl flow/lib/stage_summary.tcl \
                          flow/lib/functional_summary.tcl
build/classifier/route.sum: build/classifier/route.settings flow/classifier/pre_global_route.tcl flow/classifier/routing_layers.tcl \
                            flow/classifier/die_margins.tcl \
                            flow/classifier/pre_route_repair.tcl flow/classifier/pclk_repeater.tcl flow/classifier/clock_twins.tcl \
                            constraints/classifier.sdc \
                            flow/classifier/htree_route.tcl flow/classifier/htree_wires.tcl flow/classifier/post_global_route.tcl \
                            flow/classifier/spef_names.tcl flow/lib/hold_cells.tcl \
                            flow/lib/tie_padding.tcl flow/lib/stage_summary.tcl flow/lib/functional_summary.tcl

build/classifier/cts.done: build/classifier/place.done build/classifier/cts.sum
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts
	touch $@

# Slew and capacitance are repaired on the tree's database in a session of
# one corner, which writes the database that the global route reads.
TOP_REPAIR_LIBS = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS) $(LANE_ABSTRACT)/lane_slow.lib
build/classifier/global_route.done: build/classifier/cts.done build/classifier/route.sum
	$(TOP_FLOW) clean_route
	RESULTS_DIR=$(TOP_RESULTS) REPAIR_LIBS="$(TOP_REPAIR_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SDC=constraints/classifier.sdc \
	  DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
	  $(FLOW_OPENROAD) flow/classifier/pre_route_repair.tcl > build/classifier/pre_route_repair.log 2>&1
	$(TOP_FLOW) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_1_grt_flow.sdc
	touch $@

# The detailed route's last hook renames cells for the SPEF reader and writes
# 5_1_grt.sdc again with the new names; each new route starts from the copy.
build/classifier/route.done: build/classifier/global_route.done
	cp $(TOP_RESULTS)/5_1_grt_flow.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

build/classifier/finish.done: build/classifier/route.done flow/classifier/pre_final_report.tcl flow/classifier/held_supplies.tcl \
                              flow/classifier/lane_abstract.tcl
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	touch $@

# TOP ECO
# The round's edits (flow/classifier/eco_edits.tcl) name the nets of the
# router's last report, give clock buffers twins where a register clock pin
# is over 0.22 ns at the slow corner, take out buf_1 repeater chains of three
# or more and put in the pclk root repeater; on the flow's layout of top-29
# none of these finds anything to change (no router violation, no clock pin
# over 0.22 ns, two buf_1 repeaters in no chain, the repeater in place).
# Earlier rounds on layouts with a hundred and more misses (top-12, top-22,
# top-25) changed hundreds of nets and did not converge. On top-29 sign-off
# found one net over the slew limit, a buf_6 whose 247 um net was routed
# 1,364 um round the mouth of the channel beside the north-west SRAM, and no
# other pin over 0.65 ns at the slow corner; the round then repairs slew
# alone, with a 10% margin, and timing only where it fails (no margin; setup
# and hold pass at sign-off). The timing repair removes no buffer, since the
# resizer's buffer removal stopped the incremental global route (GRT-0703).
TOP_SETTING = $(shell $(TOP_FLOW) print-$(1) | sed -n 's/^$(1): //p')
TOP_ECO_INPUT = build/classifier/eco_input
TOP_ECO_SPEFS = $(TOP_ECO_INPUT)/slow.spef $(TOP_ECO_INPUT)/fast.spef
$(TOP_ECO_SPEFS): $(TOP_ECO_INPUT)/%.spef: build/classifier/finish.done scripts/extract_spef.tcl
	$(call extract_corner,$(TOP_RESULTS)/6_final.odb,$*,$@)

build/classifier/eco.done: build/classifier/finish.done $(ECO_FILES) flow/classifier/eco_edits.tcl \
                           flow/classifier/pclk_repeater.tcl flow/classifier/clock_twins.tcl \
                           flow/classifier/eco_routing.tcl flow/classifier/htree_wires.tcl flow/classifier/routing_layers.tcl \
                           constraints/classifier.sdc \
                           flow/classifier/pre_final_report.tcl flow/classifier/held_supplies.tcl flow/classifier/lane_abstract.tcl \
                           flow/lib/eco_antennas.tcl \
                           $(TOP_ECO_SPEFS) $(SRAM_FLOW_LIBS)
	mkdir -p $(TOP_ECO)
	rm -f $(TOP_ECO)/eco_route_drc_*.rpt
	ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_SDC=constraints/classifier.sdc ECO_DIR=$(TOP_ECO) $(ECO_COMMON) \
	  SETUP_SLACK_MARGIN=0.15 HOLD_SLACK_MARGIN=0 \
	  ECO_SPEF_SLOW=$(word 1,$(TOP_ECO_SPEFS)) ECO_SPEF_FAST=$(word 2,$(TOP_ECO_SPEFS)) \
	  SLOW_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS) $(LANE_ABSTRACT)/lane_slow.lib" \
	  FAST_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FLOW_LIBS) $(LANE_ABSTRACT)/lane_fast.lib" \
	  ECO_EDITS=flow/classifier/eco_edits.tcl ECO_ROUTING_TCL=flow/classifier/eco_routing.tcl \
	  ECO_ROUTE_DRC=build/classifier/reports/sky130hd/classifier/base/5_route_drc.rpt \
	  ECO_REPAIR_DESIGN_ARGS="-slew_margin 10" ECO_REPAIR_TIMING_ARGS=-skip_buffer_removal \
	  DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
	  FILL_CELLS="$(call TOP_SETTING,FILL_CELLS)" $(FLOW_OPENROAD) flow/lib/eco.tcl > $(TOP_ECO)/eco.log 2>&1
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/6_1_fill.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

eco-classifier: build/classifier/eco.done

# The antenna rounds after a top ECO with a full route (ECO_FULL_ROUTE=1, as
# in top-12), in a session of their own on its saved route, then fill, the
# final report and the GDS.
eco-classifier-antennas: flow/lib/eco_antennas.tcl flow/lib/eco_fill.tcl
	ECO_ANTENNA_DB=$(TOP_ECO)/eco_route.odb ECO_DIR=$(TOP_ECO) ECO_ROUTING_TCL=flow/classifier/eco_routing.tcl \
	  DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
	  ECO_ANTENNA_ROUNDS=2 FILL_CELLS="$(call TOP_SETTING,FILL_CELLS)" \
	  $(FLOW_OPENROAD) flow/lib/eco_antennas.tcl > $(TOP_ECO)/eco_antennas.log 2>&1
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/6_1_fill.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

cts-classifier: build/classifier/cts.done
route-classifier: build/classifier/route.done
finish-classifier: build/classifier/finish.done

.PHONY: cts-classifier route-classifier finish-classifier eco-classifier eco-classifier-antennas

# SIGN-OFF
# Rebuilds both levels to GDS and runs the command and the project's checks:
# see scripts/signoff_all.sh.
signoff:
	NUM_CORES=$(NUM_CORES) bash scripts/signoff_all.sh

.PHONY: signoff

# PROJECT CHECKS ON THE FINAL LAYOUTS
-include scripts/flat.mk
-include scripts/views.mk
-include flow/classifier/clock_targets.mk
-include flow/classifier_eco/eco.mk
-include flow/classifier_eco2/eco2.mk
-include scripts/diagnosis.mk
-include flow/lane_r12/lane_r12.mk
-include flow/classifier_r12/repeaters.mk
-include flow/classifier_r12/classifier_r12.mk
-include flow/classifier_r12/checks.mk
