include = "signoff/classifier.limits.toml"
design = "design.json"

# The layouts signed off: the flow's own (base) or its ECO round (eco), for
# the lane that the top holds and for the top.
[vars]
lane_variant = "base"
top_variant = "base"

[files]
synth = "build/classifier/results/sky130hd/classifier/base/1_2_yosys.v"
odb = "build/classifier/results/sky130hd/classifier/$top_variant/6_final.odb"
gds = "build/classifier/results/sky130hd/classifier/$top_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/classifier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/classifier_shift.sdc"]

# Ports that the specification leaves without a budget: the reset and the
# scan ports in functional mode, on the budgets of the cluster and decision
# ports of their clock (scan_in[11] and scan_out[11] shift the pclk chain).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

# The SRAM Liberty limits address and mask pins to 0.04 ns of transition, which
# no sky130hd cell meets at the slow corner (a buf_8 alone gives about 44 ps).
# The SDC sets the limit that the flow can meet on these nets.
[[timing.macro_pin]]
name = [
  "u_density0/u_sram/u_macro/addr0",
  "u_density0/u_sram/u_macro/addr1",
  "u_density0/u_sram/u_macro/wmask0",
  "u_density1/u_sram/u_macro/addr0",
  "u_density1/u_sram/u_macro/addr1",
  "u_density1/u_sram/u_macro/wmask0",
  "u_density2/u_sram/u_macro/addr0",
  "u_density2/u_sram/u_macro/addr1",
  "u_density2/u_sram/u_macro/wmask0",
  "u_density3/u_sram/u_macro/addr0",
  "u_density3/u_sram/u_macro/addr1",
  "u_density3/u_sram/u_macro/wmask0",
  "u_model/u_model_a/u_macro/addr0",
  "u_model/u_model_a/u_macro/addr1",
  "u_model/u_model_a/u_macro/wmask0",
  "u_model/u_model_b/u_macro/addr0",
  "u_model/u_model_b/u_macro/addr1",
  "u_model/u_model_b/u_macro/wmask0"
]
reason = "the SRAM's 0.04 ns transition limit on address and mask pins is below what any kit cell drives at the slow corner"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/classifier/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/classifier/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "lane"
lef = "build/lane/abstract/lane.lef"
gds = "build/lane/results/sky130hd/lane/$lane_variant/6_final.gds"
lib = { slow = "build/lane/abstract/lane_slow.lib", typical = "build/lane/abstract/lane_typical.lib", fast = "build/lane/abstract/lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_toggle", "u_bridge.busy", "u_bridge.request_toggle", "u_model.u_broadcast.model_loaded", "u_model.u_broadcast.running", "u_registers.run"]
reason = "handshake toggles, the run bit and the status bits each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_presetn"]
to = ["u_bridge.u_presetn_sync.stage1"]
reason = "apb_presetn resets the clk half of the bridge, model_loaded and the broadcast engine only through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset.stage2_n"]
reason = "the clk domain's reset state reaches STATUS bit 4 through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.bridge_write", "u_registers.bridge_wdata", "u_registers.bridge_address"]
to = ["u_bridge.model_write", "u_bridge.model_wdata", "u_bridge.address"]
reason = "request fields are held from the setup phase until the acknowledge returns, and the clk half takes them only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
to = ["u_registers.rdata", "u_registers.error", "u_registers.model_stale"]
reason = "response data and error are held from before the acknowledge toggles until the next request, and the pclk half takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.blend_shift", "u_registers.edge0", "u_registers.edge1", "u_registers.edge2"]
to = ["u_bridge.blend_shift", "u_bridge.edge0", "u_bridge.edge1", "u_bridge.edge2"]
reason = "the clk-domain shadow copies load only on the rising edge of the synchronized run bit; software cannot write the settings within two pclk cycles of setting run"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses and every register is a 32-bit word, so bits 1:0 are not decoded"
