# CLOCKS
create_clock -name clk -period 12.475 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# MODE
# The implementation flow sets SCAN_EN_FREE and reads these constraints with
# the scan enable free, so that its net gets a buffer tree and the shift paths
# get hold repair. Sign-off reads them without it.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
  # Functional mode holds the scan enable low. The clock gates' test enable is the same net.
  set_case_analysis 0 [get_ports scan_en]
} else {
  group_path -name scan_en -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SLEW LIMIT
# The SRAM Liberty limits addr and wmask pins to 0.04 ns, which no cell meets
# at the slow corner. OpenSTA takes a limit only per design, clock or port, so
# the design limit stands for those pins.
set_max_transition 0.75 [current_design]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held stable until a synchronized handshake has passed, so
# one clk period bounds each path and hold does not apply.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the asynchronous crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge and status back into pclk, bounded as above.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across the asynchronous crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# apb_presetn enters the clk domain through a synchronizer of its own. Its
# 16.0 ns port budget counts into the bound, which leaves one clk period on chip.
set_max_delay [expr {16.0 + 12.475}] -ignore_clock_latency -from [get_ports apb_presetn] -to [get_clocks clk]

# PORT BUDGETS ON CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set cluster_inputs [get_ports {cluster*}]
set_input_delay {*}$outside -max 5.0 $cluster_inputs
set_input_delay {*}$outside -min 0.0 $cluster_inputs

set decision_outputs [get_ports {decision*}]
set_output_delay {*}$outside -max 5.6 $decision_outputs
set_output_delay {*}$outside -min 0.0 $decision_outputs

set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$outside -max 5.0 $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$outside -max 5.6 $clk_scan_outputs
set_output_delay {*}$outside -min 0.0 $clk_scan_outputs

# PORT BUDGETS ON PCLK
set apb_side [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_side -max 16.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -max 16.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

set_input_delay {*}$apb_side -max 16.0 [get_ports {scan_in[11]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_side -max 16.0 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[11]}]
