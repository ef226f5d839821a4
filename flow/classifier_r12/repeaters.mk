# TOP REPEATERS, RELEASE 1.2
# The release 1.2 pre-route repair of the top on a copy of the released
# tree database, with the move monitor stopping on any legalization move over
# 50 um. Until the release 1.2 top is built, this is how its repair is judged.
R12_REPEATERS = build/classifier_r12_repeaters
R12_REPEATER_LIMIT_UM = 50
R12_TOP_SETUP_MARGIN = 0.35
R12_REPEATER_RUN = RESULTS_DIR=$(R12_REPEATERS)/$(1) REPAIR_LIBS="$(TOP_REPAIR_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  LEVEL_SDC=constraints/classifier.sdc DONT_USE_CELLS="$(call TOP_SETTING,DONT_USE_CELLS)" \
  SETUP_SLACK_MARGIN=$(R12_TOP_SETUP_MARGIN) REPEATER_MOVE_REPORT_UM=$(R12_REPEATER_LIMIT_UM) \
  REPEATER_MOVE_LIMIT_UM=$(R12_REPEATER_LIMIT_UM) $(OPENROAD)
R12_REPEATER_INPUT = $(TOP_RESULTS)/4_1_cts.odb

.PHONY: r12-repeaters r12-repeaters-negative r12-repeaters-global-route

r12-repeaters:
	@[ -r $(R12_REPEATER_INPUT) ] || { echo "r12-repeaters: $(R12_REPEATER_INPUT) is missing (make cts-classifier builds it)"; exit 1; }
	@mkdir -p $(R12_REPEATERS)/repair
	cp $(R12_REPEATER_INPUT) $(R12_REPEATERS)/repair/4_1_cts.odb
	$(call R12_REPEATER_RUN,repair) flow/classifier_r12/pre_route_repair.tcl > $(R12_REPEATERS)/repair/repair.log 2>&1
	@grep -E '^LARGEST|FLW-(0976|0977|0979|0980|113[2-5])' $(R12_REPEATERS)/repair/repair.log
	@grep '^PLANNED' $(R12_REPEATERS)/repair/repair.log > $(R12_REPEATERS)/repair/planned.txt
	@echo "r12-repeaters: $$(wc -l < $(R12_REPEATERS)/repair/planned.txt) planned chains in $(R12_REPEATERS)/repair/planned.txt, no move over $(R12_REPEATER_LIMIT_UM) um"

# One planned repeater is put over u_model_a before the first legalization,
# which must then stop the repair with the monitor's error.
r12-repeaters-negative:
	@[ -r $(R12_REPEATER_INPUT) ] || { echo "r12-repeaters-negative: $(R12_REPEATER_INPUT) is missing"; exit 1; }
	@mkdir -p $(R12_REPEATERS)/negative
	cp $(R12_REPEATER_INPUT) $(R12_REPEATERS)/negative/4_1_cts.odb
	@if $(call R12_REPEATER_RUN,negative) scripts/repeater_limit_negative.tcl > $(R12_REPEATERS)/negative/repair.log 2>&1; then \
	  echo "r12-repeaters-negative: the repair ran through a forced move, see $(R12_REPEATERS)/negative/repair.log"; exit 1; \
	fi
	@grep -q 'FLW-1130' $(R12_REPEATERS)/negative/repair.log || \
	  { echo "r12-repeaters-negative: the repair stopped without FLW-1130, see $(R12_REPEATERS)/negative/repair.log"; exit 1; }
	@grep 'FLW-1130' $(R12_REPEATERS)/negative/repair.log
	@echo "r12-repeaters-negative: the forced move stopped the repair as it should"

# The released global route stage on the repaired database, at NUM_CORES
# threads, with the monitor round the legalizations of its own repairs. Its
# database is then timed in functional mode at the slow corner on placement
# parasitics.
R12_REPEATERS_ROUTE = $(R12_REPEATERS)/route
R12_REPEATERS_ROUTE_RESULTS = $(R12_REPEATERS_ROUTE)/results/sky130hd/classifier/base
r12-repeaters-global-route:
	@[ -r $(R12_REPEATERS)/repair/4_cts.odb ] || { echo "r12-repeaters-global-route: make r12-repeaters first"; exit 1; }
	rm -rf $(R12_REPEATERS_ROUTE)
	mkdir -p $(R12_REPEATERS_ROUTE_RESULTS)
	cp $(R12_REPEATERS)/repair/4_cts.odb $(R12_REPEATERS_ROUTE_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(R12_REPEATERS_ROUTE_RESULTS)/4_cts.sdc
	REPEATER_MOVE_REPORT_UM=$(R12_REPEATER_LIMIT_UM) REPEATER_MOVE_LIMIT_UM=$(R12_REPEATER_LIMIT_UM) \
	  $(FLOW) NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=flow/classifier/config.mk WORK_HOME=$(R12_REPEATERS_ROUTE) \
	  POST_GLOBAL_ROUTE_TCL=flow/classifier_r12/post_global_route.tcl do-5_1_grt
	@grep -A12 'Final congestion report' $(R12_REPEATERS_ROUTE)/logs/sky130hd/classifier/base/5_1_grt.log | grep -E '^Total|Overflow'
	@grep -E '^LARGEST|FLW-(094[6-8]|098[12])' $(R12_REPEATERS_ROUTE)/logs/sky130hd/classifier/base/5_1_grt.log
	JUDGE_LIBS="$(TOP_REPAIR_LIBS)" JUDGE_DB=$(R12_REPEATERS_ROUTE_RESULTS)/5_1_grt.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/repeater_judge.tcl > $(R12_REPEATERS_ROUTE)/judge.log 2>&1
	@grep '^JUDGE' $(R12_REPEATERS_ROUTE)/judge.log
