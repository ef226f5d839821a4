# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its chain input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Inputs hold for 0.5 ns after the edge, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {rst_n cluster_valid cluster_word[*] density_rho[*] density_cut[*] config_valid config_address[*] config_data[*]}]
set_input_delay {*}$outside -max 20.0 $data_inputs
set_input_delay {*}$outside -min 0.5 $data_inputs

set data_outputs [get_ports {decision_valid decision_record[*] density_request_valid density_request_bin[*] density_request_energy[*] density_request_class}]
set_output_delay {*}$outside -max 20.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 20.0 $scan_inputs
set_input_delay {*}$outside -min 0.5 $scan_inputs
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
