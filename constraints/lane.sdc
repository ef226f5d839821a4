# CLOCKS
create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# The implementation flow sets SCAN_EN_FREE and reads these constraints with
# the scan enable free, so that its net gets a buffer tree and the shift paths
# get hold repair. Sign-off reads them without it.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
  # Functional mode holds the scan enable low. The clock gates' test enable is the same net.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Inputs reach their register within 2.0 ns and outputs leave theirs within
# 1.5 ns, which leaves the spine the rest of the cycle. Inputs hold for 0.5 ns
# after the edge, which the spine's hold buffers provide.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set cluster_inputs [get_ports {cluster_valid cluster_word[*]}]
set_input_delay {*}$outside -max 10.475 $cluster_inputs
set_input_delay {*}$outside -min 0.5 $cluster_inputs

set decision_outputs [get_ports {decision_valid decision_record[*]}]
set_output_delay {*}$outside -max 10.975 $decision_outputs
set_output_delay {*}$outside -min 0.0 $decision_outputs

set density_outputs [get_ports {density_request_valid density_request_bin[*] density_request_energy[*] density_request_class}]
set_output_delay {*}$outside -max 10.975 $density_outputs
set_output_delay {*}$outside -min 0.0 $density_outputs

set density_inputs [get_ports {density_rho[*] density_cut[*]}]
set_input_delay {*}$outside -max 10.475 $density_inputs
set_input_delay {*}$outside -min 0.5 $density_inputs

set config_inputs [get_ports {config_valid config_address[*] config_data[*]}]
set_input_delay {*}$outside -max 10.475 $config_inputs
set_input_delay {*}$outside -min 0.5 $config_inputs

set_input_delay {*}$outside -max 10.475 [get_ports rst_n]
set_input_delay {*}$outside -min 0.5 [get_ports rst_n]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 10.475 $scan_inputs
set_input_delay {*}$outside -min 0.5 $scan_inputs
set_output_delay {*}$outside -max 10.975 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# In the flow alone, the scan enable's buffer tree is given half a period, as
# shift mode allows it far more. Functional mode holds the enable constant.
if {$scan_en_free} {
  set_input_delay {*}$outside -max 6.2 [get_ports scan_en]
}
