# Ingoda-DFE sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the 31,000-instance estimate
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 101.725
uncertainty_ns = [0.05, 3.052]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.489]

# every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# samples, west edge
[[timing.port]]
name = ["sample_valid", "sample_data*"]
modes = ["func"]
input_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# slot timing, south edge
[[timing.port]]
name = ["slot_strobe", "slot_pn_offset*", "slot_modulation*"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# equalized chips, east edge
[[timing.port]]
name = ["chip_valid", "chip_i*", "chip_q*"]
modes = ["func"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# register port, south edge
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_8"
load_ff = 20

# scan ports in shift
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_8"
load_ff = 20

# latency from a window's last sample to its equalized chip, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 60

# chip period, in core cycles, that the capacity run sustains
[[goal]]
figure = "bench_chip_cycles"
max = 72

# outline at RTL freeze: 1.6 to 1 with the northeast keep-out, sized for 52% utilization
# (2159.04 x 1349.46 um = 2,913,538 um2)
[[goal]]
figure = "die_area_um2"
max = 2914000
