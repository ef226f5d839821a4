LANE_SOURCES = rtl/classifier_pkg.sv \
               rtl/clock_gate.sv \
               rtl/lane_parameters.sv \
               rtl/lane_input.sv \
               rtl/node_registers.sv \
               rtl/tree.sv \
               rtl/score_adder.sv \
               rtl/pileup_correction.sv \
               rtl/decision.sv \
               rtl/lane.sv
