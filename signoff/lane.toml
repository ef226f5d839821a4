include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# The layout signed off: the flow's own (base) or its ECO round (eco). The
# lane's final layout is its ECO round (lane-18), which repairs the two nets
# that lane-17 left over the slew and capacitance limits.
[vars]
lane_variant = "eco"

[files]
synth = "build/lane/results/sky130hd/lane/base/1_2_yosys.v"
odb = "build/lane/results/sky130hd/lane/$lane_variant/6_final.odb"
gds = "build/lane/results/sky130hd/lane/$lane_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# Lane side of the boundary paths: 2.0 ns from an input pin to its register and
# 1.5 ns from a register to an output pin, so the spine keeps the rest of the
# period. Inputs hold for 0.5 ns, which the spine's hold buffers provide.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.5, 10.475]
output_ns = [0.0, 10.975]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# The lane alone, for bus words that the top never sends it.
[[extra_bench]]
top = "lane_tb"
files = ["tb/lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +full_leaves"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement"

[[allow]]
what = "unread_input"
names = ["config_data[12]", "config_data[13]", "config_data[14]", "config_data[15]", "config_data[27]", "config_data[28]", "config_data[29]", "config_data[30]", "config_data[31]"]
reason = "no model word uses these bits: node entries take bits 10:0 and leaves bits 9:0 of each half word, and MIN_ENERGY bits 11:0"
