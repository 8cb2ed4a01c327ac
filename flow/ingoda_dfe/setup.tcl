# Ingoda-DFE block settings

# Design
set design ingoda_dfe
set netlist $::env(FLOW_NETLIST)
set sdc $::env(FLOW_SDC)

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Technology and cell views as sign-off reads them
# The flow's copy of the technology LEF names its via rules differently from the kit's, and a
# layout written with the kit's rule names can't be read back against it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform/sg13g2_tech.lef
set cell_lef $platform/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set macro_lefs [lmap macro $macros {string cat $kit/sg13g2_sram/lef/$macro.lef}]
# The cells' Liberty is the platform's too, because sign-off times with it. The
# kit's later revision is about 0.2 ns slower on the worst path, so timing on it
# made the flow disagree with sign-off.
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_corner slow_1p08V_125C
set slow_libs [list $cell_libs/sg13g2_stdcell_$slow_corner.lib]
foreach macro $macros {
  lappend slow_libs $kit/sg13g2_sram/lib/${macro}_$slow_corner.lib
}
set site CoreSite

# Layers
# Signals may use Metal1 to Metal5, but the router starts at Metal2 and
# leaves Metal1 to the cells' pins and rails.
set signal_layers {Metal1 Metal5}
set routing_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set supply_layers {Metal5 TopMetal1}
set signal_wire_layers {Metal2 Metal3}
set clock_wire_layers {Metal4 Metal5}

# Metal2 and Metal3 carry most pin access, so they give up the most room.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Outline
# Sized for 52% utilization of the gated netlist (derived in the plan)
set die_size {2110.56 1319.22}
set utilization 0.52
set utilization_tolerance 0.02
set aspect 1.6
set keepout_side 0.25
# The cells' NWell reaches 0.165 um past their outline, so rows stop short of the keep-out
set keepout_clearance 0.48
set core_margin 10.0

# Placement buffers as a share of the scanned cell area
# Timing-driven placement and repair added 3% on the first full netlist.
set buffer_allowance 0.03

# Memories
set tap_master RM_IHPSG13_2P_256x32_c2_bm_bist
set history_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tap_gap 40.0
set history_halo 40.0
set history_gap 2.0
set macro_halo 10.0

# Pins by edge
set pin_edges {
  left  {sample_clk sample_rst_n sample_valid sample_data*}
  right {chip_valid chip_i* chip_q*}
  bottom {core_clk core_rst_n slot_* reg_* scan_*}
}
set pin_layers {Metal3 Metal2}

# Power grid
set rail_width 0.44
# Stripes stay under the 1.4 um from which Metal5 needs two cuts a via, so that
# their joins to the rails can be single cuts.
set stripe_width 1.2
set stripe_rows 7
# Stripe-to-rail cuts stand ten vertical tracks apart, so signal wires pass between them.
set split_cut_pitch 4.8
set strap_width 6.0
set strap_pitch 100.0
# The memory grid stops short of the cut rows, so the straps still reach the nearest rails.
set macro_grid_halo 4.0
set macro_stripe_width 2.2
set macro_stripe_pitch 20.0

# Scan
set clock_pin CLK
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_output_pin Q
set scan_band 40.0
set scan_chains {core_clk 6 sample_clk 1 reg_clk 1}
set scan_skip {*stage1_q*}
set scan_enable scan_en
set test_ports {scan_mode scan_en scan_in*}
set scan_inputs scan_in
set scan_outputs scan_out
set scan_out_buffer sg13g2_buf_2
set scan_out_gate sg13g2_and2_1
set scan_mode_port scan_mode

# Reset and scan enable trees
# Each reset synchronizer's net and the scan enable are rebuilt as trees of
# buffers by location after global placement. Leaves take eight pins, the
# Liberty fanout limit, within 80 um, on a buffer strong enough to hold them
# against coupling. Upper levels are strong and split in two, and a
# branch longer than the limit gets repeaters, because coupling on the long
# upper wires came within the noise allowance of the pins' threshold (see
# the coupling check). The reset trees' upper nets also get double spacing.
set reset_pin RESET_B
set tree_fanout 8
set tree_level_fanouts {8 8 4 2}
set tree_level_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_repeater_buffer sg13g2_buf_16
set tree_branch_limit 300.0
set tree_leaf_span 80.0
set tree_buffer_input A
set tree_buffer_output X
set reset_spaced_level 3

# Tie cells
# Every group of tie loads gets its own tie cell by location after global
# placement, with no more than tree_fanout pins within this half perimeter.
# A tie net on reset pins then stays about as short as a reset tree's leaf,
# which keeps the coupling on it as small as on the leaves.
set tie_span_limit 100.0

# Placement
set place_density 0.60
set setup_derate 0.05
set placed_wns_limit -0.376
# Sized from the slack that near-critical endpoints lost between placement and extraction (see runs)
set place_setup_margin 0.40
