# SCAN SHIFT SIMULATION
# The databases can be set on the command line, so the same targets run on the
# routed databases once they exist.
SCAN_SHIFT_LANE_DB ?= build/lane/results/sky130hd/lane/base/3_place.odb
SCAN_SHIFT_TOP_DB ?= build/classifier/results/sky130hd/classifier/base/3_place.odb
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_CORES = 4

SCAN_SHIFT = build/scan_shift
SCAN_SHIFT_BENCH = tests/scan_shift
SCAN_SHIFT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SCAN_SHIFT_MODELS = $(SCAN_SHIFT)/cells.v $(SCAN_SHIFT_BENCH)/clock_gate_cells.v $(SCAN_SHIFT_BENCH)/sram_stubs.v
SCAN_SHIFT_TRACE = openroad -no_init -threads $(SCAN_SHIFT_CORES) -exit scripts/scan_shift.tcl
SCAN_SHIFT_RUN_ARGS = +verilator+seed+$(SCAN_SHIFT_SEED) +verilator+rand+reset+2

# The generated C++ is compiled at -O0, which halves the build and leaves the
# lane's run at about a second.
SCAN_SHIFT_VERILATE = verilator --binary --timing -j $(SCAN_SHIFT_CORES) --timescale 1ns/1ps --x-initial unique \
                      -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: scan-shift scan-shift-negative

# Cell models come from the kit's Liberty. The scan clock gate has no function
# there and is modelled by hand.
$(SCAN_SHIFT)/cells.v: $(SCAN_SHIFT_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

# Builds the testbench of level $(1) in folder $(2), with more netlists in $(3)
define scan_shift_model
	$(SCAN_SHIFT_VERILATE) --top-module $(1)_shift_tb -o $(1)_shift -Mdir $(2)/obj $(SCAN_SHIFT_MODELS) $(3) \
	  $(2)/netlist.v $(SCAN_SHIFT_BENCH)/scan_shift_check.sv $(SCAN_SHIFT_BENCH)/$(1)_shift_tb.sv \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; echo "SCAN-SHIFT FAIL: the $(1) model did not build"; exit 1; }
endef

scan-shift: $(SCAN_SHIFT)/cells.v
	rm -rf $(SCAN_SHIFT)/lane $(SCAN_SHIFT)/classifier
	mkdir -p $(SCAN_SHIFT)/lane $(SCAN_SHIFT)/classifier

	SCAN_SHIFT_DB=$(SCAN_SHIFT_LANE_DB) SCAN_SHIFT_DIR=$(SCAN_SHIFT)/lane $(SCAN_SHIFT_TRACE) \
	  | tee $(SCAN_SHIFT)/lane/trace.log || { echo "SCAN-SHIFT FAIL: lane trace"; exit 1; }
	$(call scan_shift_model,lane,$(SCAN_SHIFT)/lane)
	$(SCAN_SHIFT)/lane/obj/lane_shift +chains=$(SCAN_SHIFT)/lane/chains.txt $(SCAN_SHIFT_RUN_ARGS) \
	  | tee $(SCAN_SHIFT)/lane/shift.log || { echo "SCAN-SHIFT FAIL: lane"; exit 1; }

	SCAN_SHIFT_DB=$(SCAN_SHIFT_TOP_DB) SCAN_SHIFT_DIR=$(SCAN_SHIFT)/classifier \
	  SCAN_SHIFT_PARTITION_CHAINS=$(SCAN_SHIFT)/lane/chains.txt $(SCAN_SHIFT_TRACE) \
	  | tee $(SCAN_SHIFT)/classifier/trace.log || { echo "SCAN-SHIFT FAIL: classifier trace"; exit 1; }
	$(call scan_shift_model,classifier,$(SCAN_SHIFT)/classifier,$(SCAN_SHIFT)/lane/netlist.v)
	$(SCAN_SHIFT)/classifier/obj/classifier_shift +chains=$(SCAN_SHIFT)/classifier/chains.txt $(SCAN_SHIFT_RUN_ARGS) \
	  | tee $(SCAN_SHIFT)/classifier/shift.log || { echo "SCAN-SHIFT FAIL: classifier"; exit 1; }

	@grep -qx 'SCAN-SHIFT PASS' $(SCAN_SHIFT)/lane/shift.log
	@grep -qx 'SCAN-SHIFT PASS' $(SCAN_SHIFT)/classifier/shift.log
	@echo "SCAN-SHIFT PASS at both levels"

# NEGATIVE TEST
# Each lane copy has one chain broken and must fail on that chain alone: a
# register tied low fails the sequence, and a swap that shortens the chain
# fails the length.
define scan_shift_broken
	mkdir -p $(SCAN_SHIFT)/negative/$(1)
	SCAN_SHIFT_DB=$(SCAN_SHIFT_LANE_DB) SCAN_SHIFT_DIR=$(SCAN_SHIFT)/negative/$(1) SCAN_SHIFT_BREAK="$(2)" \
	  $(SCAN_SHIFT_TRACE) > $(SCAN_SHIFT)/negative/$(1)/trace.log
	@grep '^broken copy' $(SCAN_SHIFT)/negative/$(1)/trace.log
	$(call scan_shift_model,lane,$(SCAN_SHIFT)/negative/$(1))
	@if $(SCAN_SHIFT)/negative/$(1)/obj/lane_shift +chains=$(SCAN_SHIFT)/negative/$(1)/chains.txt $(SCAN_SHIFT_RUN_ARGS) \
	    > $(SCAN_SHIFT)/negative/$(1)/shift.log 2>&1; then \
	  cat $(SCAN_SHIFT)/negative/$(1)/shift.log; \
	  echo "scan-shift-negative: the check passed a lane with a broken chain ($(2))"; exit 1; \
	fi
	@grep '^chain\|^SCAN-SHIFT' $(SCAN_SHIFT)/negative/$(1)/shift.log
	@grep -q '^chain $(3) .*FAIL' $(SCAN_SHIFT)/negative/$(1)/shift.log && \
	  grep -q '^chain $(4) .*pass$$' $(SCAN_SHIFT)/negative/$(1)/shift.log && \
	  grep -q '$(5)' $(SCAN_SHIFT)/negative/$(1)/shift.log || \
	  { echo "scan-shift-negative: the check did not fail on chain $(3) alone, for the expected reason"; exit 1; }
endef

scan-shift-negative: $(SCAN_SHIFT)/cells.v
	rm -rf $(SCAN_SHIFT)/negative
	$(call scan_shift_broken,tie,tie 1 1000,1,0,no delay matches)
	$(call scan_shift_broken,swap,swap 0 600 1700,0,1,delay is not the length)
	@echo "scan-shift-negative: both broken chains failed, as they should"
