# FLAT TIMING AND CLOCK REPORT
# Paths can be overridden on the command line to run the checks on other
# databases and netlists.
FLAT_LANE_DB ?= $(LANE_FINAL)/6_final.odb
FLAT_TOP_DB ?= $(TOP_FINAL)/6_final.odb
LANE_SPEF_DIR ?= build/lane/spef
TOP_SPEF_DIR ?= build/classifier/spef
FLAT_LANE_NETLIST ?= $(LANE_SPEF_DIR)/lane.v
FLAT_TOP_NETLIST ?= $(TOP_SPEF_DIR)/classifier.v
FLAT_DIR ?= build/flat

.PHONY: spef flat-timing flat-timing-negative clock-report clock-report-negative

# EXTRACTION
# The kit's OpenRCX rules come in three sets: maximum RC for the slow corner,
# minimum for the fast one and nominal for typical. The flow's own 6_final.spef
# comes from the platform's single rule set, close to nominal, and is not read here.
FLAT_CORNERS = slow typical fast
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RCX_SET_slow = max
RCX_SET_typical = nom
RCX_SET_fast = min
RCX_EXTRACT = openroad -no_init -threads 4 -exit scripts/extract_spef.tcl

# Writes the netlist of database $(1) into $(2)
define extract_netlist
	@mkdir -p $(dir $(2))
	EXTRACT_DB=$(1) EXTRACT_NETLIST=$(2) $(RCX_EXTRACT) > $(basename $(2)).log 2>&1 || \
	  { tail -n 20 $(basename $(2)).log; exit 1; }
	@grep '^EXTRACT DONE' $(basename $(2)).log
endef

# Extracts database $(1) with the rules of corner $(2) into $(3)
define extract_corner
	@mkdir -p $(dir $(3))
	EXTRACT_DB=$(1) EXTRACT_RULES=$(RCX_RULES).$(RCX_SET_$(2)).calibre EXTRACT_SPEF=$(3) \
	  $(RCX_EXTRACT) > $(basename $(3)).log 2>&1 || { tail -n 20 $(basename $(3)).log; exit 1; }
	@grep '^EXTRACT DONE' $(basename $(3)).log
endef

LANE_SPEFS = $(foreach corner,$(FLAT_CORNERS),$(LANE_SPEF_DIR)/$(corner).spef)
TOP_SPEFS = $(foreach corner,$(FLAT_CORNERS),$(TOP_SPEF_DIR)/$(corner).spef)

$(LANE_SPEFS): $(LANE_SPEF_DIR)/%.spef: $(FLAT_LANE_DB) scripts/extract_spef.tcl
	$(call extract_corner,$<,$*,$@)

$(TOP_SPEFS): $(TOP_SPEF_DIR)/%.spef: $(FLAT_TOP_DB) scripts/extract_spef.tcl
	$(call extract_corner,$<,$*,$@)

$(LANE_SPEF_DIR)/lane.v: $(FLAT_LANE_DB) scripts/extract_spef.tcl
	$(call extract_netlist,$<,$@)

$(TOP_SPEF_DIR)/classifier.v: $(FLAT_TOP_DB) scripts/extract_spef.tcl
	$(call extract_netlist,$<,$@)

FLAT_NETLISTS = $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)

spef: $(LANE_SPEFS) $(TOP_SPEFS) $(FLAT_NETLISTS)

# SESSIONS
# Each session reads one mode at one corner. A session that crashes or runs
# out of time leaves no PASS line, and the target fails on it.
FLAT_STA = timeout 900 sta -no_init -no_splash -exit
FLAT_LIBS_slow = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIBS)
FLAT_LIBS_typical = $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_FLOW_LIBS)
FLAT_LIBS_fast = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FLOW_LIBS)
FLAT_SDC_func = constraints/classifier.sdc
FLAT_SDC_shift = constraints/classifier_shift.sdc
# Loaded nets that may lack parasitics in the flat view
FLAT_UNANNOTATED_MAX = 0

# Runs scripts/$(3).tcl in mode $(1) at corner $(2) into log $(4), with the
# top's SPEF from folder $(5) when given
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_LANE_SPEF=$(LANE_SPEF_DIR)/$(2).spef FLAT_TOP_SPEF=$(or $(5),$(TOP_SPEF_DIR))/$(2).spef \
  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_REPORT=$(basename $(4)).rpt \
  CLOCK_INSERTION_MAX_NS=$(CLOCK_INSERTION_MAX_NS) CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) \
  LANE_PIN_SPREAD_MAX_NS=$(LANE_PIN_SPREAD_MAX_NS) \
  $(FLAT_STA) scripts/$(3).tcl > $(4) 2>&1 || echo "session ended with status $$?" >> $(4)
endef

# Prints the figures of logs $(2) and fails unless each ends on verdict $(1) PASS
define flat_verdict
	@status=0; \
	for log in $(2); do \
	  echo "== $$log"; \
	  grep '^FIGURE\|^FAIL\|^  \|^session' $$log; \
	  tail -n 1 $$log | grep -qx '$(1) PASS' || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "$(1) PASS"; else echo "$(1) FAIL"; exit 1; fi
endef

# FLAT TIMING
# Both modes of a corner run side by side, about 1.2 GB each.
FLAT_TIMING_CORNERS = slow fast
FLAT_TIMING_LOGS = $(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_DIR)/timing_func_$(corner).log $(FLAT_DIR)/timing_shift_$(corner).log)

flat-timing: $(foreach corner,$(FLAT_TIMING_CORNERS),$(LANE_SPEF_DIR)/$(corner).spef $(TOP_SPEF_DIR)/$(corner).spef) \
             $(FLAT_NETLISTS) $(SRAM_FLOW_LIBS)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_TIMING_LOGS)
	@echo "flat timing: modes func and shift at corners $(FLAT_TIMING_CORNERS), logs in $(FLAT_DIR)"
	@$(foreach corner,$(FLAT_TIMING_CORNERS), \
	  $(call flat_session,func,$(corner),flat_timing,$(FLAT_DIR)/timing_func_$(corner).log) & \
	  $(call flat_session,shift,$(corner),flat_timing,$(FLAT_DIR)/timing_shift_$(corner).log) & \
	  wait;)
	$(call flat_verdict,FLAT-TIMING,$(FLAT_TIMING_LOGS))

# CLOCK REPORT
# The specification's limits on the clock of both levels
CLOCK_INSERTION_MAX_NS = 6.0
CLOCK_SKEW_MAX_NS = 0.7
LANE_PIN_SPREAD_MAX_NS = 0.15
CLOCK_LOGS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clock_$(corner).log)

clock-report: $(LANE_SPEFS) $(TOP_SPEFS) $(FLAT_NETLISTS) $(SRAM_FLOW_LIBS)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(CLOCK_LOGS)
	@echo "clock report: corners $(FLAT_CORNERS), logs in $(FLAT_DIR)"
	@$(foreach corner,$(FLAT_CORNERS),$(call flat_session,func,$(corner),clock_report,$(FLAT_DIR)/clock_$(corner).log) &) wait
	$(call flat_verdict,CLOCK-REPORT,$(CLOCK_LOGS))

# NEGATIVE TESTS
# Each check reads a copy of the top's SPEF in which the wire into the clock
# pin of u_lane1 has a large resistance, so that lane's registers are clocked
# late. Flat timing must then fail on hold from the spine into that lane, and
# the clock report on the spread of the lane pins with that lane latest. Any
# other failure, a read error among them, does not count. The timing copy gets
# 50 kOhm, which delays the lane by nanoseconds, and the clock copy 10 kOhm,
# which is still a few times the spread limit. A second clock copy puts
# 200 kOhm in front of one SRAM clock pin, and the report must fail on the skew
# across both levels with that pin latest, since SRAM pins are clk sinks.
FLAT_NEGATIVE_LANE = u_lane1
FLAT_NEGATIVE_SRAM = u_model/u_model_a/u_macro
FLAT_NEGATIVE = $(FLAT_DIR)/negative
EDIT_SPEF = sta -no_init -no_splash -exit scripts/spef_pin_resistance.tcl

flat-timing-negative: $(LANE_SPEF_DIR)/fast.spef $(TOP_SPEF_DIR)/fast.spef $(FLAT_NETLISTS) $(SRAM_FLOW_LIBS)
	@rm -rf $(FLAT_NEGATIVE)/timing
	@mkdir -p $(FLAT_NEGATIVE)/timing/spef
	SPEF_INPUT=$(TOP_SPEF_DIR)/fast.spef SPEF_OUTPUT=$(FLAT_NEGATIVE)/timing/spef/fast.spef SPEF_PIN=$(FLAT_NEGATIVE_LANE):clk \
	  SPEF_KOHM=50 $(EDIT_SPEF)
	@$(call flat_session,func,fast,flat_timing,$(FLAT_NEGATIVE)/timing/func_fast.log,$(FLAT_NEGATIVE)/timing/spef)
	@grep '^FIGURE\|^FAIL\|^  worst\|^session' $(FLAT_NEGATIVE)/timing/func_fast.log
	@grep -qx 'FLAT-TIMING FAIL' $(FLAT_NEGATIVE)/timing/func_fast.log || \
	  { echo "flat-timing-negative: no FLAT-TIMING FAIL verdict"; exit 1; }
	@grep -q '^FAIL hold spine_to_lane -' $(FLAT_NEGATIVE)/timing/func_fast.log && \
	  grep -q '^  worst hold spine_to_lane endpoint: $(FLAT_NEGATIVE_LANE)/' $(FLAT_NEGATIVE)/timing/func_fast.log || \
	  { echo "flat-timing-negative: the check failed, but not on hold into $(FLAT_NEGATIVE_LANE)"; exit 1; }
	@echo "flat-timing-negative: the check failed on hold into $(FLAT_NEGATIVE_LANE), as it should"

clock-report-negative: $(LANE_SPEF_DIR)/typical.spef $(TOP_SPEF_DIR)/typical.spef $(FLAT_NETLISTS) \
                       $(SRAM_FLOW_LIBS)
	@rm -rf $(FLAT_NEGATIVE)/clock
	@mkdir -p $(FLAT_NEGATIVE)/clock/spef
	SPEF_INPUT=$(TOP_SPEF_DIR)/typical.spef SPEF_OUTPUT=$(FLAT_NEGATIVE)/clock/spef/typical.spef SPEF_PIN=$(FLAT_NEGATIVE_LANE):clk \
	  SPEF_KOHM=10 $(EDIT_SPEF)
	@$(call flat_session,func,typical,clock_report,$(FLAT_NEGATIVE)/clock/typical.log,$(FLAT_NEGATIVE)/clock/spef)
	@grep '^FIGURE\|^FAIL\|^  earliest\|^session' $(FLAT_NEGATIVE)/clock/typical.log
	@grep -qx 'CLOCK-REPORT FAIL' $(FLAT_NEGATIVE)/clock/typical.log || \
	  { echo "clock-report-negative: no CLOCK-REPORT FAIL verdict"; exit 1; }
	@grep -q '^FAIL lane clock pin spread' $(FLAT_NEGATIVE)/clock/typical.log && \
	  grep -q '^  earliest lane pin .*, latest $(FLAT_NEGATIVE_LANE)$$' $(FLAT_NEGATIVE)/clock/typical.log || \
	  { echo "clock-report-negative: the check failed, but not on the spread with $(FLAT_NEGATIVE_LANE) latest"; exit 1; }
	@echo "clock-report-negative: the check failed on the spread with $(FLAT_NEGATIVE_LANE) latest, as it should"
	@mkdir -p $(FLAT_NEGATIVE)/clock_sram/spef
	SPEF_INPUT=$(TOP_SPEF_DIR)/typical.spef SPEF_OUTPUT=$(FLAT_NEGATIVE)/clock_sram/spef/typical.spef \
	  SPEF_PIN=$(FLAT_NEGATIVE_SRAM):clk0 SPEF_KOHM=200 $(EDIT_SPEF)
	@$(call flat_session,func,typical,clock_report,$(FLAT_NEGATIVE)/clock_sram/typical.log,$(FLAT_NEGATIVE)/clock_sram/spef)
	@grep '^FIGURE\|^FAIL\|^  skew from\|^session' $(FLAT_NEGATIVE)/clock_sram/typical.log
	@grep -qx 'CLOCK-REPORT FAIL' $(FLAT_NEGATIVE)/clock_sram/typical.log || \
	  { echo "clock-report-negative: no CLOCK-REPORT FAIL verdict with a late SRAM pin"; exit 1; }
	@grep -q '^FAIL skew across both levels' $(FLAT_NEGATIVE)/clock_sram/typical.log && \
	  grep -q '^  skew from .* to $(FLAT_NEGATIVE_SRAM)/clk0$$' $(FLAT_NEGATIVE)/clock_sram/typical.log || \
	  { echo "clock-report-negative: the check failed, but not on the skew with $(FLAT_NEGATIVE_SRAM)/clk0 latest"; exit 1; }
	@echo "clock-report-negative: the check failed on the skew with $(FLAT_NEGATIVE_SRAM)/clk0 latest, as it should"
