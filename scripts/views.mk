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
VIEWS_FILES = $(foreach level,lane classifier,$(addprefix $(VIEWS_DIR)/$(level)/$(level),.gds .lef .v .sdc _shift.sdc)) \
              $(VIEWS_LANE_LIBS) $(VIEWS_TOP_LIBS) $(VIEWS_LANE_SPEFS) $(VIEWS_TOP_SPEFS)

.PHONY: views views-negative hold-area hold-area-negative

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

$(VIEWS_LANE)/lane.v: $(VIEWS_LANE_RESULTS)/6_final.v
	$(VIEWS_COPY)

$(VIEWS_TOP)/classifier.v: $(VIEWS_TOP_RESULTS)/6_final.v
	$(VIEWS_COPY)

$(VIEWS_LANE)/lane.sdc $(VIEWS_LANE)/lane_shift.sdc: $(VIEWS_LANE)/%.sdc: constraints/%.sdc
	$(VIEWS_COPY)

$(VIEWS_TOP)/classifier.sdc $(VIEWS_TOP)/classifier_shift.sdc: $(VIEWS_TOP)/%.sdc: constraints/%.sdc
	$(VIEWS_COPY)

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
