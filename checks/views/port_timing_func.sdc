# Port timing comparison, functional mode

# Functional clocks, propagated, without uncertainty
create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name sample_clk -period 101.725 [get_ports sample_clk]
create_clock -name reg_clk -period 16.276 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# Time each clock's own paths alone
# The block's own constraints bound the crossings, and a model holds none of them.
set_clock_groups -asynchronous -group core_clk -group sample_clk -group reg_clk

# Hold the test controls off
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

# Drive and load every port as the functional mode does
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {sample_valid sample_data* slot_strobe slot_pn_offset* slot_modulation* reg_req reg_write reg_addr* reg_wdata*}]
set_load 0.020 [all_outputs]

# Every port at zero budget against its clock
set_input_delay 0 -clock sample_clk [get_ports {sample_valid sample_data*}]
set_input_delay 0 -clock core_clk [get_ports {slot_strobe slot_pn_offset* slot_modulation*}]
set_input_delay 0 -clock reg_clk [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_rdata*}]
set_output_delay 0 -clock core_clk [get_ports {chip_valid chip_i* chip_q*}]

# Resets as recovery against the clock of every register they clear
# A reset also clears the first stages of the synchronizers that carry its domain into the others.
# The model holds no removal arc, because the block's constraints check no hold from the resets.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n sample_rst_n reg_rst_n}]
set_input_delay 0 -clock sample_clk -add_delay [get_ports {core_rst_n sample_rst_n}]
set_input_delay 0 -clock reg_clk -add_delay [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n reg_rst_n}]
