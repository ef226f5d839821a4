# TIMING DIAGNOSIS
# Worst setup paths split into clock arrival, cell and wire delay, clock
# arrival by register group and the clock branches of the worst path, at the
# slow corner in functional mode, for the lane alone, the top with the lane
# abstract and the flat design. The top is release 1.1's ECO'd top unless
# DIAG_TOP_SPEF_DIR names another extraction.
DIAG_DIR ?= build/diagnosis
DIAG_TOP_SPEF_DIR ?= build/eco/spef
DIAG_PATHS = 20
DIAG_STA = timeout 1800 sta -no_init -no_splash -exit scripts/timing_diagnosis.tcl
DIAG_SLOW_LIB = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
DIAG_INPUTS = $(LANE_SPEF_DIR)/lane.v $(LANE_SPEF_DIR)/slow.spef $(DIAG_TOP_SPEF_DIR)/classifier.v \
              $(DIAG_TOP_SPEF_DIR)/slow.spef $(LANE_ABSTRACT)/lane_slow.lib $(SRAM_FLOW_LIBS)

.PHONY: diagnosis diagnosis-repeaters

diagnosis:
	@for file in $(DIAG_INPUTS); do \
	  [ -r $$file ] || { echo "diagnosis: $$file is missing (make eco-check-flat-timing builds the extractions)"; exit 1; }; \
	done
	@mkdir -p $(DIAG_DIR)
	DIAG_VIEW=lane DIAG_PATHS=$(DIAG_PATHS) DIAG_LIBS=$(DIAG_SLOW_LIB) DIAG_DESIGN=lane \
	  DIAG_NETLIST=$(LANE_SPEF_DIR)/lane.v DIAG_SPEF=$(LANE_SPEF_DIR)/slow.spef DIAG_SDC=constraints/lane.sdc \
	  $(DIAG_STA) > $(DIAG_DIR)/lane.log 2>&1 &  \
	DIAG_VIEW=top DIAG_PATHS=$(DIAG_PATHS) DIAG_LIBS="$(DIAG_SLOW_LIB) $(SRAM_FLOW_LIBS) $(LANE_ABSTRACT)/lane_slow.lib" \
	  DIAG_DESIGN=classifier DIAG_NETLIST=$(DIAG_TOP_SPEF_DIR)/classifier.v DIAG_SPEF=$(DIAG_TOP_SPEF_DIR)/slow.spef \
	  DIAG_SDC=constraints/classifier.sdc $(DIAG_STA) > $(DIAG_DIR)/top.log 2>&1 & \
	DIAG_VIEW=flat DIAG_PATHS=$(DIAG_PATHS) FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(DIAG_SLOW_LIB) $(SRAM_FLOW_LIBS)" \
	  FLAT_SDC=constraints/classifier.sdc FLAT_LANE_NETLIST=$(LANE_SPEF_DIR)/lane.v \
	  FLAT_TOP_NETLIST=$(DIAG_TOP_SPEF_DIR)/classifier.v FLAT_LANE_SPEF=$(LANE_SPEF_DIR)/slow.spef \
	  FLAT_TOP_SPEF=$(DIAG_TOP_SPEF_DIR)/slow.spef FLAT_UNANNOTATED_MAX=0 $(DIAG_STA) > $(DIAG_DIR)/flat.log 2>&1 & \
	wait
	@status=0; for view in lane top flat; do \
	  tail -n 1 $(DIAG_DIR)/$$view.log | grep -qx 'DIAGNOSIS PASS' || { echo "diagnosis: $$view did not finish, see $(DIAG_DIR)/$$view.log"; status=1; }; \
	done; exit $$status
	@echo "diagnosis: reports in $(DIAG_DIR)/lane.log, top.log and flat.log"

# REPEATER MOVES
# The top's pre-route repair again, on a copy of its tree database, with the
# move monitor round each legalization. Its result must be the flow's own.
DIAG_REPEATERS = $(DIAG_DIR)/repeaters

diagnosis-repeaters: build/classifier/cts.done
	@mkdir -p $(DIAG_REPEATERS)
	cp $(TOP_RESULTS)/4_1_cts.odb $(DIAG_REPEATERS)/4_1_cts.odb
	RESULTS_DIR=$(DIAG_REPEATERS) REPAIR_LIBS="$(TOP_REPAIR_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL_SDC=constraints/classifier.sdc DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
	  REPEATER_MOVE_REPORT_UM=50 $(FLOW_OPENROAD) scripts/repeater_rerun.tcl > $(DIAG_REPEATERS)/rerun.log 2>&1
	@cmp -s $(DIAG_REPEATERS)/4_cts.odb $(TOP_RESULTS)/4_cts.odb || \
	  { echo "diagnosis-repeaters: the rerun's 4_cts.odb differs from the flow's"; exit 1; }
	@grep '^LARGEST' $(DIAG_REPEATERS)/rerun.log
	@echo "diagnosis-repeaters: $$(grep -c '^MOVE' $(DIAG_REPEATERS)/rerun.log) moves over 50 um, database as the flow's"
