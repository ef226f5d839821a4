# SECOND FUNCTIONAL ECO OF THE TOP
# Release 1.1.1 is release 1.1's routed top with two faults mended: a density
# window read that rst_n meets completes on one side of the clearing, and the
# late SRAM clock pins lose a delay stage so that the skew over every clk sink
# meets its limit. The released sources, release 1.1's patch and the lane stay
# as they are. The patch in eco/ is applied after release 1.1's to a copy
# under build/eco2/src.
ECO2_PATCH = eco/window_read.patch
ECO2_BUILD = build/eco2
ECO2_SOURCE = $(ECO2_BUILD)/src

$(ECO2_BUILD)/src.sum: $(ECO_PATCH) $(ECO2_PATCH) $(shell git ls-files $(ECO_COPIED)) flow/classifier_eco/design_file.py

# PATCHED COPY
$(ECO2_BUILD)/src.done: $(ECO2_BUILD)/src.sum
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	rsync -a $(ECO_COPIED) $(ECO2_SOURCE)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SOURCE) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SOURCE) < $(ECO2_PATCH)
	python3 $(ECO2_SOURCE)/model/make_cases.py
	python3 flow/classifier_eco/design_file.py $(ECO2_SOURCE) > $(ECO2_BUILD)/design.json
	touch $@

eco2-source: $(ECO2_BUILD)/src.done

# PATCHED SYNTHESIS
# The flow's synthesis of the top on the patched copy: the reference netlist
# of the round (files.synth).
ECO2_TOP_SOURCES = $(addprefix $(ECO2_SOURCE)/,$(TOP_SOURCES))
ECO2_LANE_SOURCES = $(addprefix $(ECO2_SOURCE)/,$(filter-out $(TOP_SOURCES),$(LANE_SOURCES)))
ECO2_FLOW = $(FLOW) NUM_CORES=$(FLOW_THREADS) DESIGN_CONFIG=flow/classifier/config.mk WORK_HOME=$(ECO2_BUILD)/classifier \
            VERILOG_FILES="$(ECO2_TOP_SOURCES) $(ECO2_LANE_SOURCES)"
ECO2_SYNTH = $(ECO2_BUILD)/classifier/results/sky130hd/classifier/base/1_2_yosys.v

$(ECO2_BUILD)/synth.done: $(ECO2_BUILD)/src.done build/classifier/synth.sum $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
	$(ECO2_FLOW) clean_synth
	$(ECO2_FLOW) do-yosys-canonicalize
	$(ECO2_FLOW) do-yosys
	touch $@

eco2-synth: $(ECO2_BUILD)/synth.done

# ECO ON RELEASE 1.1'S TOP
# Release 1.1's round (flow/classifier_eco/patch_eco.tcl) on its final top,
# with this patch's edits (flow/classifier_eco2/edits.tcl), the same routing
# window round the new cells, no timing margin and four router threads. The
# last markers and detours are mended as in release 1.1, and the flow's final
# report and GDS run on it as the variant patch2. The round writes a final
# router report only when its passes leave markers, so the fix stage reads the
# last report that the round wrote.
TOP_PATCH2 = build/classifier/results/sky130hd/classifier/patch2

# On release 1.1's top at the slow corner the registers of both levels arrive
# at 4.561 to 5.184 ns and two SRAM clock pins later: u_density0's clk1 at
# 5.307 ns and u_density3's clk0 at 5.217 ns. Each loses the delay stage that
# drives it.
ECO2_SRAM_STAGES = htree_delay_u_density0_u_sram_u_macro_clk1_1 htree_delay_u_density3_u_sram_u_macro_clk0_1
ECO2_INPUT = $(ECO2_BUILD)/input
ECO2_INPUT_SPEFS = $(ECO2_INPUT)/slow.spef $(ECO2_INPUT)/fast.spef

$(ECO2_INPUT_SPEFS): $(ECO2_INPUT)/%.spef: $(ECO_BUILD)/layout.done scripts/extract_spef.tcl
	$(call extract_corner,$(TOP_PATCH)/6_final.odb,$*,$@)

$(ECO2_BUILD)/layout.done: $(ECO_BUILD)/layout.done $(ECO_FILES) flow/classifier_eco2/edits.tcl flow/classifier_eco2/window_nets.tcl \
                           flow/classifier_eco/patch_eco.tcl flow/classifier_eco/patch_fix.tcl \
                           flow/classifier/eco_routing.tcl constraints/classifier.sdc $(ECO2_INPUT_SPEFS) $(SRAM_FLOW_LIBS)
	mkdir -p $(TOP_PATCH2)
	rm -f $(TOP_PATCH2)/eco_route_drc_*.rpt
	ECO_DB=$(TOP_PATCH)/6_final.odb ECO_SDC=constraints/classifier.sdc ECO_DIR=$(TOP_PATCH2) $(ECO_COMMON) \
	  SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=0 ECO_DRT_ITERATIONS=40 ECO_DRT_PASSES=1 ECO_PATCH_WINDOW_UM=5 ECO_WIRE_WINDOW_UM=1 \
	  ECO_SPEF_SLOW=$(word 1,$(ECO2_INPUT_SPEFS)) ECO_SPEF_FAST=$(word 2,$(ECO2_INPUT_SPEFS)) \
	  SLOW_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS) $(LANE_ABSTRACT)/lane_slow.lib" \
	  FAST_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FLOW_LIBS) $(LANE_ABSTRACT)/lane_fast.lib" \
	  ECO_EDITS=flow/classifier_eco2/edits.tcl ECO_ROUTING_TCL=flow/classifier/eco_routing.tcl \
	  ECO2_SRAM_STAGES="$(ECO2_SRAM_STAGES)" \
	  ECO_REPAIR_DESIGN_ARGS="-slew_margin 10" ECO_REPAIR_TIMING_ARGS=-skip_buffer_removal \
	  DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
	  FILL_CELLS="$(call TOP_SETTING,FILL_CELLS)" openroad -no_init -threads $(ECO_THREADS) -exit flow/classifier_eco/patch_eco.tcl > $(TOP_PATCH2)/eco.log 2>&1
	FIX_DB=$(TOP_PATCH2)/6_1_fill.odb FIX_LAST_REPORT=$$(ls $(TOP_PATCH2)/eco_route_drc_final.rpt 2>/dev/null || \
	                                                     ls $(TOP_PATCH2)/eco_route_drc_*_*.rpt | sort -V | tail -n 1) \
	  FIX_CELLS=$(TOP_PATCH2)/patch_cells.txt FIX_GUIDE_MARGIN_UM=5 \
	  FIX_REPORT=$(TOP_PATCH2)/eco_route_drc_fix.rpt ECO_ROUTING_TCL=flow/classifier/eco_routing.tcl ECO_DRT_ITERATIONS=40 \
	  PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS)" \
	  DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
	  openroad -no_init -threads $(ECO_THREADS) -exit flow/classifier_eco/patch_fix.tcl > $(TOP_PATCH2)/fix.log 2>&1
	cp $(TOP_PATCH)/6_1_fill.sdc $(TOP_PATCH2)/6_1_fill.sdc
	$(TOP_FLOW) FLOW_VARIANT=patch2 do-6_report do-gds
	touch $@

eco2-layout: $(ECO2_BUILD)/layout.done

.PHONY: eco2-source eco2-synth eco2-layout

# OWN CHECKS OF RELEASE 1.1.1
# The project's checks on the patch2 top, outputs under build/eco2. The lane
# is release 1.0's.
ECO2_CHECKS = TOP_FINAL=$(TOP_PATCH2) TOP_SPEF_DIR=$(ECO2_BUILD)/spef FLAT_DIR=$(ECO2_BUILD)/flat \
              VIEWS_DIR=$(ECO2_BUILD)/views VIEWS_TOP_SPEF=$(ECO2_BUILD)/spef VIEWS_SIGNOFF=$(ECO2_BUILD)/signoff_runs \
              HOLD_AREA_DIR=$(ECO2_BUILD)/hold_area \
              TAP_DB=$(TOP_PATCH2)/6_final.odb TAP_SPEF=$(ECO2_BUILD)/spef/%.spef TAP_LOG_DIR=$(ECO2_BUILD) \
              HTREE_DB=$(TOP_PATCH2)/6_final.odb HTREE_LOG_DIR=$(ECO2_BUILD)

eco2-check-%:
	@mkdir -p $(ECO2_BUILD)/signoff_runs
	ln -sfn ../../signoff/lane $(ECO2_BUILD)/signoff_runs/lane
	ln -sfn ../../signoff/classifier_eco2 $(ECO2_BUILD)/signoff_runs/classifier
	$(MAKE) --no-print-directory $* $(ECO2_CHECKS)

# The floorplan check on the patch2 top: starting utilization from release
# 1.0's placed top and the cells of both patches; pins, layers, macros and
# chains on the layout itself.
eco2-check-floorplan:
	$(ECO_FLOORPLAN) FLOORPLAN_DB=$(TOP_PATCH2)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

ECO2_FLOORPLAN_NEGATIVE = $(ECO2_BUILD)/floorplan_negative

eco2-check-floorplan-negative:
	@mkdir -p $(ECO2_FLOORPLAN_NEGATIVE)
	NEGATIVE_DB=$(TOP_PATCH2)/6_final.odb NEGATIVE_OUT=$(ECO2_FLOORPLAN_NEGATIVE)/cut.odb \
	  $(OPENROAD) flow/classifier_eco/floorplan_negative.tcl > $(ECO2_FLOORPLAN_NEGATIVE)/cut.log 2>&1 || \
	  { cat $(ECO2_FLOORPLAN_NEGATIVE)/cut.log; exit 1; }
	@grep '^CUT ' $(ECO2_FLOORPLAN_NEGATIVE)/cut.log
	@if $(ECO_FLOORPLAN) FLOORPLAN_DB=$(ECO2_FLOORPLAN_NEGATIVE)/cut.odb $(OPENROAD) scripts/check_floorplan.tcl \
	     > $(ECO2_FLOORPLAN_NEGATIVE)/check.log 2>&1; then \
	  echo "eco2-check-floorplan-negative: the check passed a layout with a cut scan path"; exit 1; \
	fi
	@grep '^FAIL' $(ECO2_FLOORPLAN_NEGATIVE)/check.log
	@grep -q '^FAIL chain [0-9]* ends at open after' $(ECO2_FLOORPLAN_NEGATIVE)/check.log || \
	  { echo "eco2-check-floorplan-negative: the check failed, but not on the cut chain"; exit 1; }
	@echo "eco2-check-floorplan-negative: the check failed on the cut chain, as it should"

eco2-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_LANE_DB=$(LANE_FINAL)/6_final.odb \
	  SCAN_SHIFT_TOP_DB=$(TOP_PATCH2)/6_final.odb SCAN_SHIFT=$(ECO2_BUILD)/scan_shift

# The check's negative test breaks two chains of the lane model that
# eco2-scan-shift built.
eco2-scan-shift-negative:
	$(MAKE) --no-print-directory scan-shift-negative SCAN_SHIFT_LANE_DB=$(LANE_FINAL)/6_final.odb \
	  SCAN_SHIFT_TOP_DB=$(TOP_PATCH2)/6_final.odb SCAN_SHIFT=$(ECO2_BUILD)/scan_shift

eco2-four-state: $(ECO2_BUILD)/src.done
	FOUR_STATE_DESIGN=$(ECO2_BUILD)/design.json FOUR_STATE_DIR=$(ECO2_BUILD)/four_state bash scripts/four_state_reset.sh

eco2-four-state-negative: $(ECO2_BUILD)/src.done
	FOUR_STATE_DESIGN=$(ECO2_BUILD)/design.json FOUR_STATE_DIR=$(ECO2_BUILD)/four_state \
	  $(MAKE) --no-print-directory four-state-negative FOUR_STATE_NEGATIVE_LOG=$(ECO2_BUILD)/four_state/negative.log

.PHONY: eco2-check-floorplan eco2-check-floorplan-negative eco2-scan-shift eco2-scan-shift-negative eco2-four-state \
        eco2-four-state-negative

# FAILING CASE ON RELEASE 1.1
# The new bench on release 1.1's RTL must fail every run of
# test=reset_window_read and pass every other run.
ECO2_RELEASED = $(ECO2_BUILD)/released_src

$(ECO2_BUILD)/released_bench.done: $(ECO2_BUILD)/src.sum
	rm -rf $(ECO2_RELEASED)
	mkdir -p $(ECO2_RELEASED)
	rsync -a $(ECO_COPIED) $(ECO2_RELEASED)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2_RELEASED) < $(ECO_PATCH)
	python3 flow/classifier_eco/bench_part.py $(ECO2_PATCH) | patch -p1 --no-backup-if-mismatch -s -d $(ECO2_RELEASED)
	python3 $(ECO2_RELEASED)/model/make_cases.py
	python3 flow/classifier_eco/design_file.py $(ECO2_RELEASED) > $(ECO2_BUILD)/released_bench.json
	touch $@

eco2-failing-case: $(ECO2_BUILD)/released_bench.done flow/classifier_eco2/failing_runs.py
	@if signoff run signoff/classifier_eco2.toml -D source=released_bench --only design,bench -j 4 \
	     --out $(ECO2_BUILD)/released_bench > $(ECO2_BUILD)/released_bench.log 2>&1; then \
	  grep '^SIGNOFF' $(ECO2_BUILD)/released_bench.log; \
	  echo "eco2-failing-case: release 1.1's RTL passed the new bench"; exit 1; \
	fi
	@grep -E '^(FAIL|SIGNOFF)' $(ECO2_BUILD)/released_bench.log | head -n 20
	@python3 flow/classifier_eco2/failing_runs.py $(ECO2_BUILD)/released_bench/report.json 'run/test=reset_window_read'

.PHONY: eco2-failing-case

# PICTURE OF RELEASE 1.1.1
doc/images/classifier_eco2_routed.png: FORCE
	@mkdir -p $(@D)
	PICTURE_DB=$(TOP_PATCH2)/6_final.odb PICTURE_FILE=$@ PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl

eco2-pictures: doc/images/classifier_eco2_routed.png

.PHONY: eco2-pictures
