# FUNCTIONAL ECO OF THE TOP
# Release 1.1 is release 1.0's routed top with the settings copy held stable
# against apb_presetn. The released RTL, bench and flow stay as they are; the
# patch in eco/ is applied to a copy under build/eco/src, which the ECO's
# synthesis, its bench runs and its sign-off configuration read.
ECO_PATCH = eco/settings_copy.patch
ECO_BUILD = build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_COPIED = rtl tb model tests design.json

$(ECO_BUILD)/src.sum: $(ECO_PATCH) $(shell git ls-files $(ECO_COPIED)) flow/classifier_eco/design_file.py

# PATCHED COPY
# The copy's cases are written by its own generator, and the design file names
# the copy's sources, bench and cases from the project's root.
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	rsync -a $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 $(ECO_SOURCE)/model/make_cases.py
	python3 flow/classifier_eco/design_file.py $(ECO_SOURCE) > $(ECO_BUILD)/design.json
	touch $@

eco-source: $(ECO_BUILD)/src.done

# PATCHED SYNTHESIS
# The flow's own synthesis of the top, on the patched sources, in a work area
# of its own. Its netlist is the ECO's reference (files.synth).
ECO_TOP_SOURCES = $(addprefix $(ECO_SOURCE)/,$(TOP_SOURCES))
ECO_LANE_SOURCES = $(addprefix $(ECO_SOURCE)/,$(filter-out $(TOP_SOURCES),$(LANE_SOURCES)))
ECO_FLOW = $(FLOW) NUM_CORES=$(FLOW_THREADS) DESIGN_CONFIG=flow/classifier/config.mk WORK_HOME=$(ECO_BUILD)/classifier \
           VERILOG_FILES="$(ECO_TOP_SOURCES) $(ECO_LANE_SOURCES)"
ECO_SYNTH = $(ECO_BUILD)/classifier/results/sky130hd/classifier/base/1_2_yosys.v

$(ECO_BUILD)/synth.done: $(ECO_BUILD)/src.done build/classifier/synth.sum $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
	$(ECO_FLOW) clean_synth
	$(ECO_FLOW) do-yosys-canonicalize
	$(ECO_FLOW) do-yosys
	touch $@

eco-synth: $(ECO_BUILD)/synth.done


# RECTIFICATION
# Each changed register's patched data input, proven on the two synthesized
# netlists to be its released one with the clear moved to settings_reset
# (flow/classifier_eco/rectify.py), so that the routed top keeps the released
# logic of the block and gains only the gates that differ.
ECO_RECTIFY = $(ECO_BUILD)/rectify.json

$(ECO_RECTIFY): $(ECO_BUILD)/synth.done build/classifier/synth.done flow/classifier_eco/rectify.py
	python3 flow/classifier_eco/rectify.py $(ECO_SYNTH) $(TOP_RESULTS)/1_2_yosys.v \
	  $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib > $@.tmp
	mv $@.tmp $@

eco-rectify: $(ECO_RECTIFY)

# The proof must reject a patched netlist whose edge0[3] and edge0[4] take
# each other's data inputs (flow/classifier_eco/rectify_negative.py).
ECO_RECTIFY_NEGATIVE = $(ECO_BUILD)/rectify_negative

eco-rectify-negative: $(ECO_BUILD)/synth.done build/classifier/synth.done flow/classifier_eco/rectify.py \
                      flow/classifier_eco/rectify_negative.py
	@mkdir -p $(ECO_RECTIFY_NEGATIVE)
	python3 flow/classifier_eco/rectify_negative.py $(ECO_SYNTH) 'edge0[3]' 'edge0[4]' > $(ECO_RECTIFY_NEGATIVE)/swapped.v
	@if python3 flow/classifier_eco/rectify.py $(ECO_RECTIFY_NEGATIVE)/swapped.v $(TOP_RESULTS)/1_2_yosys.v \
	     $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib > $(ECO_RECTIFY_NEGATIVE)/rectify.json 2> $(ECO_RECTIFY_NEGATIVE)/rectify.log; then \
	  echo "eco-rectify-negative: the proof passed a netlist with two data inputs swapped"; exit 1; \
	fi
	@cat $(ECO_RECTIFY_NEGATIVE)/rectify.log
	@grep -q '^rectify: register edge0\[3\]: the patched data input is not' $(ECO_RECTIFY_NEGATIVE)/rectify.log || \
	  { echo "eco-rectify-negative: the proof failed, but not on edge0[3]"; exit 1; }
	@echo "eco-rectify-negative: the proof rejected the swapped data inputs, as it should"

# ECO ON THE ROUTED TOP
# The top's ECO round on release 1.0's final top, with the rectification as
# its edits (flow/classifier_eco/patch_eco.tcl, patch_edits.tcl). Once the new
# cells are legal, every signal net with a pin within 5 um of one, and every
# net whose li1 to met2 wiring comes within 1 um of one, is routed again with
# the changed nets, in one pass of 40 iterations (eco-6 to eco-9 in
# runs/settings_eco.rst). The router runs at four threads, the count at which
# eco-9 was judged: its result depends on the thread count. Timing repair has
# no margin, so it changes only what fails, and the H-tree is held as special
# wiring as in the top's own ECO round. The flow's final report and GDS then
# run on it as the variant patch.
ECO_THREADS = 4
TOP_PATCH = build/classifier/results/sky130hd/classifier/patch
ECO_INPUT = $(ECO_BUILD)/input
ECO_INPUT_SPEFS = $(ECO_INPUT)/slow.spef $(ECO_INPUT)/fast.spef

$(ECO_INPUT_SPEFS): $(ECO_INPUT)/%.spef: build/classifier/eco.done scripts/extract_spef.tcl
	$(call extract_corner,$(TOP_ECO)/6_final.odb,$*,$@)

$(ECO_BUILD)/layout.done: build/classifier/eco.done $(ECO_RECTIFY) $(ECO_FILES) flow/classifier_eco/patch_edits.tcl flow/classifier_eco/patch_eco.tcl \
                          flow/classifier_eco/patch_fix.tcl \
                          flow/classifier/eco_routing.tcl flow/classifier/htree_wires.tcl flow/classifier/routing_layers.tcl \
                          constraints/classifier.sdc $(ECO_INPUT_SPEFS) $(SRAM_FLOW_LIBS)
	mkdir -p $(TOP_PATCH)
	rm -f $(TOP_PATCH)/eco_route_drc_*.rpt
	ECO_DB=$(TOP_ECO)/6_final.odb ECO_SDC=constraints/classifier.sdc ECO_DIR=$(TOP_PATCH) $(ECO_COMMON) \
	  SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=0 ECO_DRT_ITERATIONS=40 ECO_DRT_PASSES=1 ECO_PATCH_WINDOW_UM=5 ECO_WIRE_WINDOW_UM=1 \
	  ECO_SPEF_SLOW=$(word 1,$(ECO_INPUT_SPEFS)) ECO_SPEF_FAST=$(word 2,$(ECO_INPUT_SPEFS)) \
	  SLOW_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS) $(LANE_ABSTRACT)/lane_slow.lib" \
	  FAST_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FLOW_LIBS) $(LANE_ABSTRACT)/lane_fast.lib" \
	  ECO_EDITS=flow/classifier_eco/patch_edits.tcl ECO_RECTIFY=$(ECO_RECTIFY) ECO_ROUTING_TCL=flow/classifier/eco_routing.tcl \
	  ECO_REPAIR_DESIGN_ARGS="-slew_margin 10" ECO_REPAIR_TIMING_ARGS=-skip_buffer_removal \
	  DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
	  FILL_CELLS="$(call TOP_SETTING,FILL_CELLS)" openroad -no_init -threads $(ECO_THREADS) -exit flow/classifier_eco/patch_eco.tcl > $(TOP_PATCH)/eco.log 2>&1
	$(ECO_FIX)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_PATCH)/6_1_fill.sdc
	$(TOP_FLOW) FLOW_VARIANT=patch do-6_report do-gds
	touch $@

# The last markers of the round, if any, are mended on the filled layout by a
# route of the nets that they name, and the patch's nets that the round's
# global route sent the long way round are routed again on guides round their
# pins (flow/classifier_eco/patch_fix.tcl).
ECO_FIX = FIX_DB=$(TOP_PATCH)/6_1_fill.odb FIX_LAST_REPORT=$(TOP_PATCH)/eco_route_drc_final.rpt \
  FIX_CELLS=$(TOP_PATCH)/patch_cells.txt FIX_GUIDE_MARGIN_UM=5 \
  FIX_REPORT=$(TOP_PATCH)/eco_route_drc_fix.rpt ECO_ROUTING_TCL=flow/classifier/eco_routing.tcl ECO_DRT_ITERATIONS=40 \
  PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS)" \
  DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
  openroad -no_init -threads $(ECO_THREADS) -exit flow/classifier_eco/patch_fix.tcl > $(TOP_PATCH)/fix.log 2>&1

eco-layout: $(ECO_BUILD)/layout.done

# OWN CHECKS OF THE ECO'D TOP
# The project's checks on release 1.1, each with its outputs under build/eco.
# The view SDCs are compared with the ECO's sign-off run.
ECO_CHECKS = TOP_FINAL=$(TOP_PATCH) TOP_SPEF_DIR=$(ECO_BUILD)/spef FLAT_DIR=$(ECO_BUILD)/flat \
             VIEWS_DIR=$(ECO_BUILD)/views VIEWS_TOP_SPEF=$(ECO_BUILD)/spef VIEWS_SIGNOFF=$(ECO_BUILD)/signoff_runs \
             HOLD_AREA_DIR=$(ECO_BUILD)/hold_area \
             TAP_DB=$(TOP_PATCH)/6_final.odb TAP_SPEF=$(ECO_BUILD)/spef/%.spef TAP_LOG_DIR=$(ECO_BUILD) \
             HTREE_DB=$(TOP_PATCH)/6_final.odb HTREE_LOG_DIR=$(ECO_BUILD)

eco-check-%:
	@mkdir -p $(ECO_BUILD)/signoff_runs
	ln -sfn ../../signoff/lane $(ECO_BUILD)/signoff_runs/lane
	ln -sfn ../../signoff/classifier_eco $(ECO_BUILD)/signoff_runs/classifier
	$(MAKE) --no-print-directory $* $(ECO_CHECKS)

# The floorplan check on the ECO'd top's final layout: the starting
# utilization is release 1.0's placed top with the cells that the ECO added to
# its final layout; pins, layers, macros and chains are read on the ECO'd
# layout itself.
ECO_FLOORPLAN = FLOORPLAN_LEVEL=classifier FLOORPLAN_LANE_DB=$(LANE_RESULTS)/3_place.odb \
  FLOORPLAN_PLACED_DB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_BASE_DB=$(TOP_ECO)/6_final.odb \
  FLOORPLAN_MAX_LAYER=$(call TOP_SETTING,MAX_ROUTING_LAYER)

eco-check-floorplan:
	$(ECO_FLOORPLAN) FLOORPLAN_DB=$(TOP_PATCH)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy of the ECO'd layout whose scan path is cut
# after a hold repair's delay cell (flow/classifier_eco/floorplan_negative.tcl).
ECO_FLOORPLAN_NEGATIVE = $(ECO_BUILD)/floorplan_negative

eco-check-floorplan-negative:
	@mkdir -p $(ECO_FLOORPLAN_NEGATIVE)
	NEGATIVE_DB=$(TOP_PATCH)/6_final.odb NEGATIVE_OUT=$(ECO_FLOORPLAN_NEGATIVE)/cut.odb \
	  $(OPENROAD) flow/classifier_eco/floorplan_negative.tcl > $(ECO_FLOORPLAN_NEGATIVE)/cut.log 2>&1 || \
	  { cat $(ECO_FLOORPLAN_NEGATIVE)/cut.log; exit 1; }
	@grep '^CUT ' $(ECO_FLOORPLAN_NEGATIVE)/cut.log
	@if $(ECO_FLOORPLAN) FLOORPLAN_DB=$(ECO_FLOORPLAN_NEGATIVE)/cut.odb $(OPENROAD) scripts/check_floorplan.tcl \
	     > $(ECO_FLOORPLAN_NEGATIVE)/check.log 2>&1; then \
	  echo "eco-check-floorplan-negative: the check passed a layout with a cut scan path"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_FLOORPLAN_NEGATIVE)/check.log
	@grep -q '^FAIL chain [0-9]* ends at open after' $(ECO_FLOORPLAN_NEGATIVE)/check.log || \
	  { echo "eco-check-floorplan-negative: the check failed, but not on the cut chain"; exit 1; }
	@echo "eco-check-floorplan-negative: the check failed on the cut chain, as it should"

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_LANE_DB=$(LANE_FINAL)/6_final.odb \
	  SCAN_SHIFT_TOP_DB=$(TOP_PATCH)/6_final.odb SCAN_SHIFT=$(ECO_BUILD)/scan_shift

.PHONY: eco-source eco-synth eco-rectify eco-rectify-negative eco-layout eco-check-floorplan eco-check-floorplan-negative \
        eco-scan-shift

eco-four-state: $(ECO_BUILD)/src.done
	FOUR_STATE_DESIGN=$(ECO_BUILD)/design.json FOUR_STATE_DIR=$(ECO_BUILD)/four_state bash scripts/four_state_reset.sh

# The four-state check must fail on the patched RTL with rst_n never asserted.
eco-four-state-negative: $(ECO_BUILD)/src.done
	FOUR_STATE_DESIGN=$(ECO_BUILD)/design.json FOUR_STATE_DIR=$(ECO_BUILD)/four_state \
	  $(MAKE) --no-print-directory four-state-negative FOUR_STATE_NEGATIVE_LOG=$(ECO_BUILD)/four_state/negative.log

.PHONY: eco-four-state eco-four-state-negative

# FAILING CASE ON THE RELEASED RTL
# The patched bench on the released RTL must fail the run that places the copy
# where the slow corner can (test=presetn_start at a 20.9 ns clk period), and
# pass every other run.
ECO_RELEASED = $(ECO_BUILD)/released_src

$(ECO_BUILD)/released_bench.done: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_RELEASED)
	mkdir -p $(ECO_RELEASED)
	rsync -a $(ECO_COPIED) $(ECO_RELEASED)/
	python3 flow/classifier_eco/bench_part.py $(ECO_PATCH) | patch -p1 --no-backup-if-mismatch -s -d $(ECO_RELEASED)
	python3 $(ECO_RELEASED)/model/make_cases.py
	python3 flow/classifier_eco/design_file.py $(ECO_RELEASED) > $(ECO_BUILD)/released_bench.json
	touch $@

eco-failing-case: $(ECO_BUILD)/released_bench.done
	@if signoff run signoff/classifier_eco.toml -D source=released_bench --only design,bench -j 4 \
	     --out $(ECO_BUILD)/released_bench > $(ECO_BUILD)/released_bench.log 2>&1; then \
	  grep '^SIGNOFF' $(ECO_BUILD)/released_bench.log; \
	  echo "eco-failing-case: the released RTL passed the patched bench"; exit 1; \
	fi
	@grep -E '^(FAIL|SIGNOFF)|test=presetn_start' $(ECO_BUILD)/released_bench.log | head -n 20
	@python3 flow/classifier_eco/released_runs.py $(ECO_BUILD)/released_bench/report.json

.PHONY: eco-failing-case

# ASSERTION ON A BROKEN COPY
# The patched copy with the settings cleared on the edge that samples
# apb_presetn low, as in release 1.0: settings_held must fire in the bench.
$(ECO_BUILD)/assertion_negative.json: $(ECO_BUILD)/src.done
	rm -rf $(ECO_BUILD)/assertion_src
	cp -r $(ECO_SOURCE) $(ECO_BUILD)/assertion_src
	grep -q '^    if (settings_reset) begin$$' $(ECO_BUILD)/assertion_src/rtl/apb_registers.sv
	sed -i 's/^    if (settings_reset) begin$$/    if (!apb_presetn) begin/' $(ECO_BUILD)/assertion_src/rtl/apb_registers.sv
	python3 flow/classifier_eco/design_file.py $(ECO_BUILD)/assertion_src > $@

eco-assertion-negative: $(ECO_BUILD)/assertion_negative.json
	@if signoff run signoff/classifier_eco.toml -D source=assertion_negative --only design,bench -j 4 \
	     --out $(ECO_BUILD)/assertion_negative > $(ECO_BUILD)/assertion_negative.log 2>&1; then \
	  echo "eco-assertion-negative: the bench passed a copy that clears the settings early"; exit 1; \
	fi
	@grep -h 'settings_held' $(ECO_BUILD)/assertion_negative/bench/*.log | head -n 3
	@grep -qh 'settings_held' $(ECO_BUILD)/assertion_negative/bench/*.log || \
	  { echo "eco-assertion-negative: the bench failed, but not on the assertion"; exit 1; }
	@echo "eco-assertion-negative: the assertion fired on the early clear, as it should"

.PHONY: eco-assertion-negative

# PICTURES OF THE ECO'D TOP
# The whole top, and the register block where the patch lies (the north-west
# SRAM's lower edge at the top of the frame).
ECO_PICTURE_AREA = 430 1240 680 1400

doc/images/classifier_eco_routed.png: FORCE
	@mkdir -p $(@D)
	PICTURE_DB=$(TOP_PATCH)/6_final.odb PICTURE_FILE=$@ PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl

doc/images/classifier_eco_registers.png: FORCE
	@mkdir -p $(@D)
	PICTURE_DB=$(TOP_PATCH)/6_final.odb PICTURE_FILE=$@ PICTURE_WIDTH=900 PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl

eco-pictures: doc/images/classifier_eco_routed.png doc/images/classifier_eco_registers.png

.PHONY: eco-pictures
