# Ingoda-DFE engineering changes

# Each change set has a kind, metal_only or all_layer, and a list of edits
# that the stage applies in order to the frozen layout (Flow guide,
# Engineering changes). Each edit is a Tcl command line. Arguments in
# brackets are queries, which run on the start layout when the stage reaches
# the edit, and a name with brackets or dollar signs is written in braces
# ({g_lane[0].u_lane.window_3$_DFF_PP0_}).

# Changes since release 1.2
set eco_sets(main) {
  kind metal_only
  edits {}
}

# Rehearsal of an all-layer change
# The weakest cell on the slowest functional path takes its next drive.
set eco_sets(resize) {
  kind all_layer
  edits {
    {resize [worst_path_cell func_slow] +1}
  }
}

# Rehearsal of a metal-only change
# A spare buffer takes the far half of the loads of the longest net.
set eco_sets(spare_buffer) {
  kind metal_only
  edits {
    {spare_buffer [longest_net 6] 0.5}
  }
}
