# Ingoda-DFE functional mode for synthesis

source [file join [file dirname [info script]] ingoda_dfe_func.sdc]

# Time the reset network
# Synthesis infers a clock gate only for registers whose clear it can time. Every clear comes
# from a reset synchronizer, whose scan_mode multiplexer also passes the reset port, so the port
# and scan_mode are timed at the clock edge here. That gives the port the same one-period budget
# as the exception that the functional constraints set on it, which is taken back here.
unset_path_exceptions -setup -from [get_ports {core_rst_n sample_rst_n reg_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {core_rst_n scan_mode}]
set_input_delay {*}[at_mean_arrival sample_clk] 0.0 [get_ports sample_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0.0 [get_ports reg_rst_n]
