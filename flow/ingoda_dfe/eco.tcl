# Ingoda-DFE engineering changes

# Each change set has a kind and a list of edits, applied in order to the
# frozen layout. A metal_only set rewires spares and other pins and keeps
# every cell, an all_layer set may also add, remove and resize cells.
#
#   spare_buffer NET SHARE ?KIND?   a free spare buffer (buf_4) takes that share of the net's farthest loads
#   spare KIND {PIN NET ...}        the nearest free spare of a kind, its pins joined to the nets
#   connect INSTANCE PIN NET        a pin moved to another net, which is made where it is new
#   disconnect INSTANCE PIN
#   resize INSTANCE MASTER          all_layer only; +1 for the next drive of the same function
#   add MASTER NAME {PIN NET ...}   all_layer only; placed at the centre of the pins on its nets
#   remove INSTANCE                 all_layer only
#
# Each edit is a Tcl command line. Arguments in brackets are queries, which
# run on the start layout when the stage reaches the edit (worst_path_cell
# SCENE, longest_net MIN_LOADS), and a name with brackets or dollar signs is
# written in braces ({g_lane[0].u_lane.window_3$_DFF_PP0_}).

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
