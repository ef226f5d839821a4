# CLOCK TAP ARRIVALS
# The arrival at each lane clock pin, one corner per session. TAP_SPEF takes
# the extracted parasitics of a routed database, with % for the corner name.
TAP_DB ?= $(TOP_RESULTS)/4_cts.odb
TAP_SPEF ?=
TAP_LANE_VIEWS ?= build/lane/abstract
TAP_LOG_DIR ?= build/classifier
TAP_CORNERS = slow typical fast
TAP_KIT_slow = sky130_fd_sc_hd__ss_100C_1v60
TAP_KIT_typical = sky130_fd_sc_hd__tt_025C_1v80
TAP_KIT_fast = sky130_fd_sc_hd__ff_n40C_1v95
tap_libs = $(KIT_LIBS)/$(TAP_KIT_$(1)).lib $(SRAM_FLOW_LIBS) $(TAP_LANE_VIEWS)/lane_$(1).lib
tap_arrival = TAP_DB=$(2) TAP_CORNER=$(1) TAP_LIBS="$(call tap_libs,$(1))" TAP_SPEF=$(subst %,$(1),$(3)) \
  TAP_SDC=constraints/classifier.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/tap_arrival.tcl

.PHONY: tap-arrival tap-arrival-negative lane-clock-arrival

tap-arrival:
	@mkdir -p $(TAP_LOG_DIR)
	$(foreach corner,$(TAP_CORNERS),$(call tap_arrival,$(corner),$(TAP_DB),$(TAP_SPEF)) \
	  | tee $(TAP_LOG_DIR)/tap_arrival_$(corner).log &&) true
	@grep -h '^spread' $(foreach corner,$(TAP_CORNERS),$(TAP_LOG_DIR)/tap_arrival_$(corner).log)

# The report must fail on a copy of the database whose lane 3 leg carries an
# extra delay cell, and for the spread.
tap-arrival-negative:
	@mkdir -p $(TAP_LOG_DIR)
	TAP_DB=$(TAP_DB) TAP_SKEWED_DB=$(TAP_LOG_DIR)/tap_arrival_skewed.odb TAP_LIBS="$(call tap_libs,slow)" \
	  $(OPENROAD) scripts/tap_arrival_skew.tcl > $(TAP_LOG_DIR)/tap_arrival_skew.log 2>&1
	@if $(call tap_arrival,slow,$(TAP_LOG_DIR)/tap_arrival_skewed.odb,) > $(TAP_LOG_DIR)/tap_arrival_negative.log 2>&1; then \
	  echo "tap-arrival-negative: the report passed a tree with a delay cell on one leg"; exit 1; \
	fi
	@grep '^FAIL' $(TAP_LOG_DIR)/tap_arrival_negative.log
	@grep -q '^FAIL lane clock pin arrivals at slow spread' $(TAP_LOG_DIR)/tap_arrival_negative.log || \
	  { echo "tap-arrival-negative: the report failed, but not on the spread"; exit 1; }
	@echo "tap-arrival-negative: the report failed on the lengthened leg, as it should"

# LANE REGISTER ARRIVAL
# The mean clock arrival at the lane's registers from its own pin, per corner,
# which the top's subtrees are matched to.
build/lane/clock_arrival.txt: build/lane/finish.done scripts/lane_clock_arrival.tcl constraints/lane.sdc \
                              build/lane/spef/slow.spef build/lane/spef/typical.spef build/lane/spef/fast.spef
	rm -f $@.new
	$(foreach corner,$(TAP_CORNERS),ARRIVAL_DB=$(LANE_FINAL)/6_final.odb ARRIVAL_SPEF=build/lane/spef/$(corner).spef \
	  ARRIVAL_CORNER=$(corner) \
	  ARRIVAL_LIBS=$(KIT_LIBS)/$(TAP_KIT_$(corner)).lib ARRIVAL_SDC=constraints/lane.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/lane_clock_arrival.tcl | grep '^LANE_CLOCK' >> $@.new &&) true
	mv $@.new $@

lane-clock-arrival: build/lane/clock_arrival.txt

# H-TREE LAYERS
# The trunk, crossbar and legs of the routed top must run on met4 and met5.
# Their pins are reached by via stacks, so no wire piece below met4 may be
# longer than 1 um (10 um while the routers drew the tree). The negative test
# routes a copy of one leg's wire down on met2.
HTREE_DB ?= $(TOP_FINAL)/6_final.odb
HTREE_LOG_DIR ?= build/classifier

.PHONY: htree-layers htree-layers-negative

htree-layers:
	@mkdir -p $(HTREE_LOG_DIR)
	HTREE_DB=$(HTREE_DB) HTREE_DROP_UM=1 $(OPENROAD) scripts/htree_layers.tcl | tee $(HTREE_LOG_DIR)/htree_layers.log
	@tail -n 1 $(HTREE_LOG_DIR)/htree_layers.log | grep -q '^PASS'

htree-layers-negative:
	@mkdir -p $(HTREE_LOG_DIR)
	HTREE_DB=$(HTREE_DB) HTREE_LOWERED_DB=$(HTREE_LOG_DIR)/htree_lowered.odb $(OPENROAD) scripts/htree_lower.tcl \
	  > $(HTREE_LOG_DIR)/htree_lower.log 2>&1
	@if HTREE_DB=$(HTREE_LOG_DIR)/htree_lowered.odb HTREE_DROP_UM=1 $(OPENROAD) scripts/htree_layers.tcl \
	     > $(HTREE_LOG_DIR)/htree_layers_negative.log 2>&1; then \
	  echo "htree-layers-negative: the check passed a leg routed on met2"; exit 1; \
	fi
	@grep '^FAIL' $(HTREE_LOG_DIR)/htree_layers_negative.log
	@grep -q '^FAIL htree_leg_north_west\(_net\)\? runs .* below met4' $(HTREE_LOG_DIR)/htree_layers_negative.log || \
	  { echo "htree-layers-negative: the check failed, but not on the lowered leg"; exit 1; }
	@echo "htree-layers-negative: the check failed on the lowered leg, as it should"

