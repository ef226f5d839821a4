include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# Release 1.2 of the lane: release 1.1's RTL and constraints, laid out again
# by flow/lane_r12 with balanced clock gates, chain ends beside their pins
# and 0.35 ns of setup kept by every repair. The layout signed off is its ECO
# round.
[vars]
lane_variant = "eco"

[files]
synth = "build/lane_r12/results/sky130hd/lane/base/1_2_yosys.v"
odb = "build/lane_r12/results/sky130hd/lane/$lane_variant/6_final.odb"
gds = "build/lane_r12/results/sky130hd/lane/$lane_variant/6_final.gds"

# The lane's boundary stays that of release 1.1, which the top's floorplan,
# the H-tree legs and the lane abstract depend on.
[frozen]
start = "build/lane/results/sky130hd/lane/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of release 1.1's lane inside the same boundary"

# Release 1.2 targets: 0.25 ns of setup at the slow corner in both modes,
# and power on the workload at most 12.5 mW.
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.25

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 0.25

[[goal]]
figure = "power_mw"
max = 12.5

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
