# Port timing comparison, scan shift mode

# Shift clocks, propagated, without uncertainty
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# Time each clock's own paths alone
# The block's own constraints bound the crossings, and a model holds none of them.
set_clock_groups -asynchronous -group core_clk -group sample_clk -group reg_clk

# Hold the design in shift
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Drive and load every port as the shift mode does
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en scan_in*}]
set_load 0.020 [all_outputs]

# Scan ports at zero budget against the clock of their chain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay 0 -clock core_clk $core_scan_inputs
set_output_delay 0 -clock core_clk $core_scan_outputs
set_input_delay 0 -clock sample_clk [get_ports {scan_in[6]}]
set_output_delay 0 -clock sample_clk [get_ports {scan_out[6]}]
set_input_delay 0 -clock reg_clk [get_ports {scan_in[7]}]
set_output_delay 0 -clock reg_clk [get_ports {scan_out[7]}]

# Functional ports at zero budget against the clock of their domain
# The block's shift constraints check no hold from these inputs, and the model holds no hold arc for them.
set_input_delay 0 -clock sample_clk [get_ports {sample_valid sample_data*}]
set_input_delay 0 -clock core_clk [get_ports {slot_strobe slot_pn_offset* slot_modulation*}]
set_input_delay 0 -clock reg_clk [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_rdata*}]
set_output_delay 0 -clock core_clk [get_ports {chip_valid chip_i* chip_q*}]
set_false_path -hold -from [get_ports {sample_valid sample_data* slot_strobe slot_pn_offset* slot_modulation* reg_req reg_write reg_addr* reg_wdata*}]

# Resets as recovery against every clock
# In scan mode the reset synchronizers pass each port straight to the registers it clears,
# whatever their clock. No removal is checked, as in the functional comparison.
set resets [get_ports {core_rst_n sample_rst_n reg_rst_n}]
set_input_delay 0 -clock core_clk $resets
set_input_delay 0 -clock sample_clk -add_delay $resets
set_input_delay 0 -clock reg_clk -add_delay $resets
set_false_path -hold -from $resets
