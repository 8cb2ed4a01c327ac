# Ingoda-DFE scan shift mode

# Shift clocks, 25 MHz each
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Hold the design in shift
# The reset ports bypass the reset synchronizers and scan_en opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en scan_in*}]
set_load 0.020 [all_outputs]

source [file join [file dirname [info script]] ingoda_dfe_common.sdc]

# Scan chains, south edge
# Chains 0 to 5 shift in core_clk, chain 6 in sample_clk and chain 7 in reg_clk.
set scan_budget 10.0
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_budget $core_scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -max $scan_budget $core_scan_outputs
set_input_delay {*}[at_mean_arrival sample_clk] -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}[at_mean_arrival sample_clk] -max $scan_budget [get_ports {scan_in[6]}]
set_output_delay {*}[at_mean_arrival sample_clk] -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}[at_mean_arrival sample_clk] -max $scan_budget [get_ports {scan_out[6]}]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival reg_clk] -max $scan_budget [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max $scan_budget [get_ports {scan_out[7]}]

# Functional ports
# While scan_en is high every flop takes its chain neighbour, so nothing these inputs carry is captured
# and nothing outside samples these outputs. Their paths are bounded to one shift period.
set shift_period [get_property [get_clocks core_clk] period]
set functional_inputs [get_ports {sample_valid sample_data* slot_strobe slot_pn_offset* slot_modulation* reg_req reg_write reg_addr* reg_wdata*}]
set functional_outputs [get_ports {chip_valid chip_i* chip_q* reg_ack reg_rdata*}]
set_max_delay -ignore_clock_latency $shift_period -from $functional_inputs
# Their values are never captured during shift, so hold is not checked.
set_false_path -hold -from $functional_inputs
set_max_delay -ignore_clock_latency $shift_period -to $functional_outputs
# Nothing samples these outputs during shift, so hold is not checked.
set_false_path -hold -to $functional_outputs
