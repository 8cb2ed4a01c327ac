# Ingoda-DFE clock tree settings

# Tree cells
set clock_root_buffer [kit_list clock_root.txt]
set clock_buffers [kit_list clock_buffers.txt]

# The kit's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks.
set clock_fanout 8
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 300

# Core clock trunk
# A chain of strong buffers carries the clock from the port to the middle of
# the registers, and an H-tree of four-way branches spreads it to 16
# taps. The tree builder works below the taps only.
set clock_trunks {core_clk core_trunk}
set trunk_buffer sg13g2_buf_16
set trunk_levels 2
set trunk_repeat_distance 650
set trunk_layers Metal4-Metal5
set trunk_width *2
set trunk_spacing *4

# Ground shields beside the trunk's upper levels
# The spacing rule keeps two tracks free on each side, and a ground wire is
# drawn in them after routing, tied to the Metal5 ground stripes. The
# spacings are the technology LEF's for wires of the trunk's width and its
# Via4 rule for adjacent cuts.
set trunk_shield_width 0.21
set trunk_shield_gap 0.36
set trunk_shield_spacing 0.24
set trunk_shield_cut_spacing 0.30
set trunk_shield_min_length 2.0
set trunk_shield_reach 60.0
set trunk_shield_via Via4_YX
set trunk_shield_net VSS

set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_output GCLK
set gate_span_limit 0
set gate_buffer sg13g2_buf_8
set trunk_tolerance 0.05
set trunk_delay_cell sg13g2_buf_2
set trunk_balance_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Bound the skew, or the tree builder spends it on data paths and moves the port registers apart
set clock_max_skew 0.25

# Clock the memories ahead of the registers that feed them, so that the
# memories' input hold is met at the slow corner.
set memory_clock_pins {A_CLK B_CLK}
set memory_clock_advance 0.8
set memory_clock_tolerance 0.05
set memory_clock_buffer sg13g2_buf_4
set memory_tap_driver sg13g2_buf_16

# Margins for repair behind the tree
# Each is at or above the margin sized from the slack that near-critical
# endpoints lost between this stage and extraction (see runs).
set clock_setup_margin 0.52
set clock_hold_margin 0.14

# The memories' inputs carry 0.09 ns over their constraints, below both
# stage margins, because release 1.3's layout was repaired so and every
# later release keeps its cells.
set memory_hold_margin 0.09
