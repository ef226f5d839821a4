# HAND-OFF VIEWS
# Every input can be set on the command line, so the same targets run on other
# databases.
VIEWS_DIR ?= build/views
VIEWS_LANE_RESULTS ?= $(LANE_FINAL)
VIEWS_TOP_RESULTS ?= $(TOP_FINAL)
VIEWS_LANE_ABSTRACT ?= $(LANE_ABSTRACT)
VIEWS_LANE_SPEF ?= build/lane/spef
VIEWS_TOP_SPEF ?= build/classifier/spef
VIEWS_CORNERS = slow typical fast
VIEWS_CORES = 4
VIEWS_OPENROAD = openroad -no_init -threads $(VIEWS_CORES) -exit

VIEWS_KIT_LIB_slow = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEWS_KIT_LIB_typical = $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_KIT_LIB_fast = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib

VIEWS_LANE = $(VIEWS_DIR)/lane
VIEWS_TOP = $(VIEWS_DIR)/classifier
VIEWS_LANE_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE)/lane_$(corner).lib)
VIEWS_TOP_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/classifier_$(corner).lib)
VIEWS_LANE_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE)/lane_$(corner).spef)
VIEWS_TOP_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/classifier_$(corner).spef)
VIEWS_MODES = func shift
VIEWS_LANE_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE)/lane_$(mode)_$(corner).sdc))
VIEWS_TOP_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/classifier_$(mode)_$(corner).sdc))
VIEWS_FILES = $(foreach level,lane classifier,$(addprefix $(VIEWS_DIR)/$(level)/$(level),.gds .lef .v)) \
              $(VIEWS_LANE_LIBS) $(VIEWS_TOP_LIBS) $(VIEWS_LANE_SPEFS) $(VIEWS_TOP_SPEFS) \
              $(VIEWS_LANE_SDCS) $(VIEWS_TOP_SDCS)

.PHONY: views views-negative views-sdc-check views-sdc-check-negative hold-area hold-area-negative

VIEWS_COPY = @mkdir -p $(@D); test -s $< || { echo "views: $< is empty"; exit 1; }; cp -v $< $@

views: $(VIEWS_FILES)
	@for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@ls -l $^
	@echo "views: $(words $^) files in $(VIEWS_DIR)"

# LAYOUT, NETLIST AND CONSTRAINTS
$(VIEWS_LANE)/lane.gds: $(VIEWS_LANE_RESULTS)/6_final.gds
	$(VIEWS_COPY)

$(VIEWS_TOP)/classifier.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	$(VIEWS_COPY)

# The flow's 6_final.v leaves out the antenna diodes, and a timer that reads the
# SPEF beside it drops every net that names one. The netlist of the extraction,
# from the same database, keeps them.
$(VIEWS_LANE)/lane.v: $(VIEWS_LANE_SPEF)/lane.v
	$(VIEWS_COPY)

$(VIEWS_TOP)/classifier.v: $(VIEWS_TOP_SPEF)/classifier.v
	$(VIEWS_COPY)

# STAND-ALONE CONSTRAINTS
# The committed SDCs count the port budgets from the mean clock arrival through
# the sign-off command's helper. Each view SDC is read as sign-off reads it, on
# the final database and one corner's parasitics, and written with every port
# delay fixed (scripts/view_sdc.tcl), one session per level, mode and corner.
VIEWS_SDC_WRITER = scripts/view_sdc.tcl
VIEWS_SDC_lane_func = constraints/lane.sdc
VIEWS_SDC_lane_shift = constraints/lane_shift.sdc
VIEWS_SDC_classifier_func = constraints/classifier.sdc
VIEWS_SDC_classifier_shift = constraints/classifier_shift.sdc
VIEWS_LIBS_lane = $(VIEWS_KIT_LIB_$(1))
VIEWS_LIBS_classifier = $(VIEWS_KIT_LIB_$(1)) $(SRAM_FLOW_LIBS) $(VIEWS_LANE_ABSTRACT)/lane_$(1).lib

# Writes view SDC $@ of level $(1) in mode $(2) at corner $*, from database $(3)
# and the parasitics in folder $(4)
define write_view_sdc
	@mkdir -p $(@D)
	VIEW_LIBS="$(call VIEWS_LIBS_$(1),$*)" VIEW_DB=$(3) VIEW_SPEF=$(4)/$*.spef \
	  VIEW_SDC=$(VIEWS_SDC_$(1)_$(2)) VIEW_MODE=$(2) VIEW_CORNER=$* VIEW_OUT=$@ \
	  $(VIEWS_OPENROAD) $(VIEWS_SDC_WRITER) > $(basename $@).log 2>&1 || \
	  { tail -n 20 $(basename $@).log; rm -f $@; echo "views: the $(2) SDC of $(1) at $* failed"; exit 1; }
	@grep '^VIEW SDC DONE' $(basename $@).log
endef

$(VIEWS_LANE)/lane_func_%.sdc: $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_LANE_SPEF)/%.spef \
                               $(VIEWS_SDC_lane_func) $(VIEWS_SDC_WRITER)
	$(call write_view_sdc,lane,func,$<,$(VIEWS_LANE_SPEF))

$(VIEWS_LANE)/lane_shift_%.sdc: $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_LANE_SPEF)/%.spef \
                                $(VIEWS_SDC_lane_shift) $(VIEWS_SDC_WRITER)
	$(call write_view_sdc,lane,shift,$<,$(VIEWS_LANE_SPEF))

$(VIEWS_TOP)/classifier_func_%.sdc: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_SPEF)/%.spef \
                                    $(VIEWS_LANE_ABSTRACT)/lane_%.lib $(SRAM_FLOW_LIBS) \
                                    $(VIEWS_SDC_classifier_func) $(VIEWS_SDC_WRITER)
	$(call write_view_sdc,classifier,func,$<,$(VIEWS_TOP_SPEF))

$(VIEWS_TOP)/classifier_shift_%.sdc: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_SPEF)/%.spef \
                                     $(VIEWS_LANE_ABSTRACT)/lane_%.lib $(SRAM_FLOW_LIBS) \
                                     $(VIEWS_SDC_classifier_shift) $(VIEWS_SDC_WRITER)
	$(call write_view_sdc,classifier,shift,$<,$(VIEWS_TOP_SPEF))

# PARASITICS
$(VIEWS_LANE_SPEFS): $(VIEWS_LANE)/lane_%.spef: $(VIEWS_LANE_SPEF)/%.spef
	$(VIEWS_COPY)

$(VIEWS_TOP_SPEFS): $(VIEWS_TOP)/classifier_%.spef: $(VIEWS_TOP_SPEF)/%.spef
	$(VIEWS_COPY)

# LANE ABSTRACT
$(VIEWS_LANE)/lane.lef: $(VIEWS_LANE_ABSTRACT)/lane.lef
	$(VIEWS_COPY)

$(VIEWS_LANE_LIBS): $(VIEWS_LANE)/lane_%.lib: $(VIEWS_LANE_ABSTRACT)/lane_%.lib
	$(VIEWS_COPY)

# TOP ABSTRACT
# One session per corner, with the extracted parasitics of that corner. The
# typical session also writes the LEF.
VIEWS_TIMING = VIEW_NAME=classifier VIEW_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEW_SDC=constraints/classifier.sdc \
               $(VIEWS_OPENROAD) scripts/timing_view.tcl

$(VIEWS_TOP)/classifier_typical.lib: VIEWS_LEF = VIEW_LEF=$(VIEWS_TOP)/classifier.lef
$(VIEWS_TOP)/classifier.lef: $(VIEWS_TOP)/classifier_typical.lib
	@test -s $@ || { echo "views: $@ is missing, remove $< to write both again"; exit 1; }

# The sessions run one after another, also under make -j, to keep one heavy job.
$(VIEWS_TOP)/classifier_slow.lib: | $(VIEWS_TOP)/classifier_typical.lib
$(VIEWS_TOP)/classifier_fast.lib: | $(VIEWS_TOP)/classifier_slow.lib

$(VIEWS_TOP_LIBS): $(VIEWS_TOP)/classifier_%.lib: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_SPEF)/%.spef \
                   $(VIEWS_LANE_ABSTRACT)/lane_%.lib $(SRAM_FLOW_LIBS) constraints/classifier.sdc scripts/timing_view.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEWS_KIT_LIB_$*) $(SRAM_FLOW_LIBS) $(VIEWS_LANE_ABSTRACT)/lane_$*.lib" \
	  VIEW_SPEF=$(VIEWS_TOP_SPEF)/$*.spef VIEW_LIB=$@ $(VIEWS_LEF) $(VIEWS_TIMING) > $(@D)/classifier_$*.log 2>&1 || \
	  { tail -n 20 $(@D)/classifier_$*.log; rm -f $@; echo "views: the $* view of the top failed"; exit 1; }

# The top's view must fail on a SPEF that lacks one net with loads, and for
# that reason.
VIEWS_NEGATIVE = $(VIEWS_DIR)/negative

views-negative: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_SPEF)/typical.spef $(VIEWS_LANE_ABSTRACT)/lane_typical.lib $(SRAM_FLOW_LIBS)
	@mkdir -p $(VIEWS_NEGATIVE)
	awk '/^\*D_NET/ && !done { skip = 1; print "net dropped: " $$0 > "/dev/stderr" } \
	     !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' $(VIEWS_TOP_SPEF)/typical.spef > $(VIEWS_NEGATIVE)/typical.spef
	@if VIEW_CORNER=typical VIEW_LIBS="$(VIEWS_KIT_LIB_typical) $(SRAM_FLOW_LIBS) $(VIEWS_LANE_ABSTRACT)/lane_typical.lib" \
	     VIEW_SPEF=$(VIEWS_NEGATIVE)/typical.spef VIEW_LIB=$(VIEWS_NEGATIVE)/classifier_typical.lib $(VIEWS_TIMING) \
	     > $(VIEWS_NEGATIVE)/view.log 2>&1; then \
	  echo "views-negative: the top's view was written from a SPEF that lacks a net"; exit 1; \
	fi
	@grep '^unannotated\|^FAIL' $(VIEWS_NEGATIVE)/view.log
	@grep -q '^FAIL [1-9][0-9]* drivers with loads have no parasitics' $(VIEWS_NEGATIVE)/view.log || \
	  { echo "views-negative: the view failed, but not on the missing net"; exit 1; }
	@echo "views-negative: the view failed on the missing net, as it should"

# PLAIN CHECK OF THE VIEW SDCS
# Each view SDC is read by a plain sta on the views' netlist, SPEF and Liberty,
# without the sign-off command, and its worst setup and hold slack must come
# within the tolerance of sign-off's own figure for that mode and corner
# (setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns in report.json).
VIEWS_SIGNOFF ?= build/signoff
VIEWS_CHECK_CORNERS = slow typical fast
VIEWS_TOLERANCE_PS = 5
VIEWS_SIGNOFF_CORNER_slow = ss_100C_1v60
VIEWS_SIGNOFF_CORNER_typical = tt_025C_1v80
VIEWS_SIGNOFF_CORNER_fast = ff_n40C_1v95
VIEWS_KIT_SRAM_LIBS = $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8, \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
VIEWS_CHECK_LIBS_lane = $(VIEWS_KIT_LIB_$(1))
VIEWS_CHECK_LIBS_classifier = $(VIEWS_KIT_LIB_$(1)) $(VIEWS_KIT_SRAM_LIBS) $(VIEWS_LANE)/lane_$(1).lib
VIEWS_STA = timeout 900 sta -no_init -no_splash -threads $(VIEWS_CORES) -exit
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECKS = $(foreach level,lane classifier,$(foreach mode,$(VIEWS_MODES), \
                 $(foreach corner,$(VIEWS_CHECK_CORNERS),$(level)_$(mode)_$(corner))))

# Checks view SDC $(4) of level $(1) in mode $(2) at corner $(3) into log $(5)
define view_sdc_check
CHECK_LIBS="$(call VIEWS_CHECK_LIBS_$(1),$(3))" CHECK_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v CHECK_TOP=$(1) \
  CHECK_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef CHECK_SDC=$(4) CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
  CHECK_SIGNOFF_REPORT=$(VIEWS_SIGNOFF)/$(1)/report.json CHECK_SIGNOFF_CORNER=$(VIEWS_SIGNOFF_CORNER_$(3)) \
  CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) $(VIEWS_STA) scripts/view_sdc_check.tcl > $(5) 2>&1
endef

# Checks the view SDC named $(1), as in lane_func_slow, into log $(2)
views_part = $(word $(1),$(subst _, ,$(2)))
views_sdc_file = $(VIEWS_DIR)/$(call views_part,1,$(1))/$(1).sdc
view_sdc_check_named = $(call view_sdc_check,$(call views_part,1,$(1)),$(call views_part,2,$(1)),$(call views_part,3,$(1)),$(call views_sdc_file,$(1)),$(2))

# A session that crashes or times out leaves no PASS line, and the target fails on it.
views-sdc-check: $(VIEWS_FILES) scripts/view_sdc_check.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "view SDCs against sign-off in $(VIEWS_SIGNOFF), tolerance $(VIEWS_TOLERANCE_PS) ps"
	@status=0; \
	$(foreach check,$(VIEWS_CHECKS), \
	  $(call view_sdc_check_named,$(check),$(VIEWS_CHECK_DIR)/$(check).log) || \
	    echo "session ended with status $$?" >> $(VIEWS_CHECK_DIR)/$(check).log; \
	  grep '^VIEW-SDC\|^VIEW SDC CHECK FAIL\|^session' $(VIEWS_CHECK_DIR)/$(check).log; \
	  tail -n 1 $(VIEWS_CHECK_DIR)/$(check).log | grep -q '^VIEW SDC CHECK PASS' || status=1;) \
	if [ $$status = 0 ]; then echo "VIEWS-SDC-CHECK PASS"; else echo "VIEWS-SDC-CHECK FAIL"; exit 1; fi

# The check must fail on a view SDC with one port delay changed by 0.5 ns, and
# for that reason.
views-sdc-check-negative: $(VIEWS_LANE)/lane_func_slow.sdc $(VIEWS_LANE)/lane.v $(VIEWS_LANE)/lane_slow.spef \
                          scripts/view_sdc_check.tcl
	@mkdir -p $(VIEWS_NEGATIVE)
	awk '/^set_input_delay .* -max .*\[get_ports \{rst_n\}\]/ && !done { $$2 = sprintf("%.6f", $$2 + 0.5); done = 1; \
	     print "changed: " $$0 > "/dev/stderr" } { print } END { exit !done }' $< > $(VIEWS_NEGATIVE)/lane_func_slow.sdc
	@if $(call view_sdc_check,lane,func,slow,$(VIEWS_NEGATIVE)/lane_func_slow.sdc,$(VIEWS_NEGATIVE)/sdc_check.log); then \
	  echo "views-sdc-check-negative: the check passed a changed port delay"; exit 1; \
	fi
	@grep '^VIEW-SDC\|^VIEW SDC CHECK FAIL' $(VIEWS_NEGATIVE)/sdc_check.log
	@grep -q '^VIEW-SDC lane .* setup .*FAIL$$' $(VIEWS_NEGATIVE)/sdc_check.log && \
	  grep -q '^VIEW SDC CHECK FAIL: .* differ from sign-off' $(VIEWS_NEGATIVE)/sdc_check.log || \
	  { echo "views-sdc-check-negative: the check failed, but not on the changed delay"; exit 1; }
	@echo "views-sdc-check-negative: the check failed on the changed port delay, as it should"

# HOLD CELL AREA
# The flow's stage logs beside each database confirm the hold cell count.
HOLD_AREA_LANE_DB ?= $(LANE_FINAL)/6_final.odb
HOLD_AREA_TOP_DB ?= $(TOP_FINAL)/6_final.odb
# The lane's final layout is its ECO round: its hold repairs are in the
# flow's stage logs and in the round's own log beside its database.
HOLD_AREA_LANE_LOGS ?= $(wildcard $(subst /results/,/logs/,$(LANE_RESULTS))/*.log) \
                       $(wildcard $(dir $(HOLD_AREA_LANE_DB))eco.log)
# So is the top's (top-29).
HOLD_AREA_TOP_LOGS ?= $(wildcard $(subst /results/,/logs/,$(TOP_RESULTS))/*.log) \
                      $(wildcard $(dir $(HOLD_AREA_TOP_DB))eco.log)
HOLD_AREA_DIR ?= build/hold_area
HOLD_AREA_CHECK = HOLD_AREA_LANE_LOGS="$(HOLD_AREA_LANE_LOGS)" HOLD_AREA_TOP_LOGS="$(HOLD_AREA_TOP_LOGS)" \
                  HOLD_AREA_TOP_DB=$(HOLD_AREA_TOP_DB) $(VIEWS_OPENROAD) scripts/hold_area.tcl

hold-area:
	@mkdir -p $(HOLD_AREA_DIR)
	HOLD_AREA_LANE_DB=$(HOLD_AREA_LANE_DB) $(HOLD_AREA_CHECK) | tee $(HOLD_AREA_DIR)/hold_area.log

# The check must fail when the lane carries hold cells of 15% of its own cell
# area, and on the limit alone.
hold-area-negative:
	@mkdir -p $(HOLD_AREA_DIR)/negative
	HOLD_CELLS_DB=$(HOLD_AREA_LANE_DB) HOLD_CELLS_OUT=$(HOLD_AREA_DIR)/negative/lane.odb HOLD_CELLS_PERCENT=15 \
	  $(VIEWS_OPENROAD) scripts/add_hold_cells.tcl > $(HOLD_AREA_DIR)/negative/add.log 2>&1 || \
	  { tail -n 20 $(HOLD_AREA_DIR)/negative/add.log; echo "hold-area-negative: the bad lane was not written"; exit 1; }
	@grep '^added' $(HOLD_AREA_DIR)/negative/add.log
	@if HOLD_AREA_LANE_DB=$(HOLD_AREA_DIR)/negative/lane.odb $(HOLD_AREA_CHECK) > $(HOLD_AREA_DIR)/negative/check.log 2>&1; then \
	  echo "hold-area-negative: the check passed a lane with 15% hold cells"; exit 1; \
	fi
	@grep '^FAIL\|^FIGURE\|^HOLD AREA' $(HOLD_AREA_DIR)/negative/check.log
	@grep -q '^FAIL hold cells take .* limit under 8%' $(HOLD_AREA_DIR)/negative/check.log && \
	  test "$$(grep -c '^FAIL' $(HOLD_AREA_DIR)/negative/check.log)" = 1 || \
	  { echo "hold-area-negative: the check did not fail on the limit alone"; exit 1; }
	@echo "hold-area-negative: the check failed on the limit, as it should"

# SUPPLY FEED POINTS
# The top's [power] table in signoff/classifier.toml is written by
# scripts/power_sources.tcl from the final top, between its two marker lines.
POWER_DB ?= $(TOP_FINAL)/6_final.odb
POWER_BEGIN = \# BEGIN power sources, generated by make power-sources (scripts/power_sources.tcl)
POWER_END = \# END power sources

.PHONY: power-sources
power-sources:
	@mkdir -p build/classifier
	POWER_DB=$(POWER_DB) POWER_TOML=build/classifier/power_sources.toml $(VIEWS_OPENROAD) scripts/power_sources.tcl \
	  | grep 'feed points'
	@grep -qx '$(POWER_BEGIN)' signoff/classifier.toml && grep -qx '$(POWER_END)' signoff/classifier.toml || \
	  { echo "power-sources: the marker lines are missing from signoff/classifier.toml"; exit 1; }
	awk -v begin='$(POWER_BEGIN)' -v end='$(POWER_END)' -v table=build/classifier/power_sources.toml \
	  '$$0 == begin { print; while ((getline line < table) > 0) print line; skip = 1; next } \
	   $$0 == end { skip = 0 } !skip { print }' signoff/classifier.toml > build/classifier/classifier.toml
	mv build/classifier/classifier.toml signoff/classifier.toml
	@echo "power-sources: signoff/classifier.toml updated"
