TOP_SOURCES = rtl/classifier_pkg.sv \
              rtl/clock_gate.sv \
              rtl/synchronizer.sv \
              rtl/sram_256x32.sv \
              rtl/sram_512x32.sv \
              rtl/reset_stages.sv \
              rtl/spine_station.sv \
              rtl/decision_counters.sv \
              rtl/density_unit.sv \
              rtl/broadcast_engine.sv \
              rtl/model_store.sv \
              rtl/apb_registers.sv \
              rtl/apb_bridge.sv \
              rtl/classifier.sv
