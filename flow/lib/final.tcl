# Detailed route stage

source flow/lib/start.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/trees.tcl
source flow/lib/ties.tcl
source flow/lib/spacing.tcl
source flow/lib/trunk.tcl
source flow/lib/spares.tcl
source $block_dir/route.tcl
source $block_dir/clock.tcl

set ::clock_tree_built 1
open_corners route

# Fill the rows ahead of the router
# The block's decap cells come first. Placed here, before detailed routing, they
# keep rule M1.b of the kit's deck, which decap cells placed after routing broke.
filler_placement [concat $row_decaps [kit_list fill_cells.txt]]
global_connect
check_placement -verbose
check_supplies

# Route in detail
lassign $routing_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/final_drc.rpt -verbose 1

# Route again without their rule the nets that detailed routing led far round
# A net kept apart from its neighbours can be sent round a crowded area, and
# one such detour broke an SRAM input's slew limit. Without the rule the net
# needs one track, not three, and comes back near its span.
if {[info exists long_net_span]} {
  set detoured [detoured_nets long_net_spacing $detour_ratio]
  if {[llength $detoured] > 0} {
    global_route -start_incremental
    foreach net $detoured {
      $net setNonDefaultRule NULL
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $build/reports/final_drc.rpt -verbose 1
  }
}

# Shield the trunk
if {[info exists trunk_shield_width]} {
  shield_trunk
}

global_connect
check_placement -verbose
check_supplies
report_to final_antennas.rpt {check_antennas -verbose}
check_ties final $tree_fanout
check_spares final

# Save before extraction, which drops the router's patches
save_stage final

# Time the extracted block at each corner
# The timer reads extraction only from a parasitics file, with each corner's
# capacitance scaled from the nominal rules as sign-off scales it.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_corner_parasitics $build/final
report_memory_paths final
report_corner_paths final
report_corner_slack final
report_trees final $reset_pin
report_trees final $scan_enable_pin
report_reset_slack final
