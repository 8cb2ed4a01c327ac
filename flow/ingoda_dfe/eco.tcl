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

# Release 1.4: a read clears OVERRUNS and ERROR_DROPS, and REVISION reads 1
# The nets are release 1.3's, and each one that the change joins is first held
# to the cell and inputs that the derivation found (Release 1.4 run).
set eco_sets(read_clear) {
  kind metal_only
  edits {
    {expect net5239 sg13g2_buf_1 {A net8786}}
    {expect _01575_ sg13g2_nor2_1 {A net5239 B _01574_}}
    {expect _02162_ sg13g2_nand2_1 {A _01575_ B _02161_}}
    {expect _02145_ sg13g2_nand2_1 {A _01575_ B _02144_}}
    {connect _31085_ A eco_perform_access}
    {connect _31068_ A eco_perform_access}
    {spare inv {A net5239 Y eco_perform_access}}
    {expect _02142_ sg13g2_nor2b_1 {A {u_register_port.access_addr[3]} B_N {u_register_port.access_addr[2]}}}
    {expect _17291_ sg13g2_nor2b_1 {A {u_register_port.access_addr[0]} B_N {u_register_port.access_addr[1]}}}
    {expect _01579_ sg13g2_nand2_1 {A _01578_ B _01530_}}
    {expect _17263_ sg13g2_nor2_1 {A _01579_ B _01532_}}
    {expect _17267_ sg13g2_nor3_1 {A _17263_ B _17264_ C _17266_}}
    {connect _46190_ A eco_address_0_or_6}
    {spare a21oi {A1 _01579_ A2 eco_address_6_n B1 _01532_ Y eco_address_0_or_6}}
    {spare nand2 {A _02142_ B _17291_ Y eco_address_6_n}}
  }
}
