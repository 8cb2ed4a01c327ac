# Placement stage

source flow/lib/start.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl
source flow/lib/ties.tcl
source flow/lib/trunk.tcl
source $block_dir/clock.tcl

open_stage floorplan
set_dont_use [concat [kit_list dont_use.txt] [kit_list hold_cells.txt]]

# Place for wire length and timing
# The reset and scan enable nets are held from the placer's repairs, so that
# their trees are built once, from the placement, below.
set reset_nets [high_fanout_nets $reset_pin]
set enable_nets [high_fanout_nets $scan_enable_pin]
foreach net [concat $reset_nets $enable_nets] {
  set_dont_touch [get_nets [$net getName]]
}
global_placement -timing_driven -density $place_density

# Stitch the chains by location
scan_stitch

# Move each clock gate among its registers before the trees are built
# The clock tree stage puts the gates there, and a scan enable leaf built
# for a gate's old place then ran up to a millimetre to reach it.
place_clock_gates

# Build the reset and scan enable trees from the placement
# Their nets and buffers are then kept from later repairs, which would string
# them out into chains of a dozen to thirty buffers, or size the buffers down
# until coupling could flip their long wires.
foreach {nets pin prefix} [list $reset_nets $reset_pin reset_tree $enable_nets $scan_enable_pin scan_enable_tree] {
  foreach net $nets {
    unset_dont_touch [get_nets [$net getName]]
    build_tree $net $pin $prefix
    set_dont_touch [get_nets [$net getName]]
  }
  repeat_long_branches $prefix $tree_branch_limit $tree_repeater_buffer
  set_dont_touch [get_nets [tree_net_names $prefix]]
  set_dont_touch [get_cells [tree_inst_names $prefix]]
}
space_reset_trees

# Fix the spare groups, whose inputs the tie cells below then serve
source flow/lib/spares.tcl
source $block_dir/spares.tcl
insert_spares $spare_pitch $spare_mix $spare_group_rows $spare_tie $macro_halo

# Give each group of nearby tie loads its own tie cell
spread_ties $tree_fanout $tie_span_limit
keep_spares $spare_free_kinds

read_checked_constraints
check_endpoints

# Buffer the ports, then repair slew, load and fanout
# The functional constraints hold the test ports constant, which would leave
# them without port buffers and the scan enable without a buffer tree, so
# their cases are lifted here and the constraints read again after.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_ports]
buffer_ports
repair_design

# Hold the port nets once buffered
# Setup repair otherwise moves loads back onto an input port, and the port
# then meets logic with no buffer between.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
read_checked_constraints

# Repair setup to the placement margin
estimate_parasitics -placement
if {[sta::worst_slack -max] < $place_setup_margin} {
  puts [format "place: worst setup slack %.3f ns is below the margin of %.3f ns, repairing" \
    [sta::worst_slack -max] $place_setup_margin]
  repair_timing -setup -setup_margin $place_setup_margin
}

# Legalize
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# Report timing with ideal clocks
estimate_parasitics -placement
report_to place_timing.rpt {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3}
report_to place_summary.rpt {report_tns -digits 3}
report_to place_summary.rpt {report_wns -digits 3}
report_to place_summary.rpt {report_worst_slack -max -digits 3}
report_to place_area.rpt {report_design_area}
report_trees place $reset_pin
report_trees place $scan_enable_pin
check_ties place $tree_fanout
check_spares place
puts [format "place: worst setup slack %.3f ns, limit %.3f ns" [sta::worst_slack -max] $placed_wns_limit]
save_stage place
