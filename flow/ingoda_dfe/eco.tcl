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

# Release 1.5: the held sample word loses its reset
# Each leaf of the sample reset tree that clears held word bits is first held
# to the tree. Its held word loads move to a net of their own, which a spare
# inverter with its input on its tie-low net holds at 1, eight pins to a net
# as the kit's fanout limit allows. The fifth leaf's one bit joins the fourth
# leaf's net, which keeps the change flag on the tree. The nets take their
# spares from east to west, so that each gets one of the four nearest.
set eco_sets(held_word) {
  kind metal_only
  after read_clear
  edits {
    {expect reset_tree__17260__1_0_net sg13g2_buf_4 {A reset_tree__17260__root_net}}
    {expect reset_tree__17260__1_1_net sg13g2_buf_4 {A reset_tree__17260__root_net}}
    {expect reset_tree__17260__1_2_net sg13g2_buf_4 {A reset_tree__17260__root_net}}
    {expect reset_tree__17260__1_3_net sg13g2_buf_4 {A reset_tree__17260__root_net}}
    {expect reset_tree__17260__1_4_net sg13g2_buf_4 {A reset_tree__17260__root_net}}
    {connect {u_sample_input.held_word_q\[28\]$_DFFE_PP0P_} RESET_B eco_held_word_high_3}
    {connect {u_sample_input.held_word_q\[14\]$_DFFE_PP0P_} RESET_B eco_held_word_high_3}
    {connect {u_sample_input.held_word_q\[29\]$_DFFE_PP0P_} RESET_B eco_held_word_high_3}
    {connect {u_sample_input.held_word_q\[31\]$_DFFE_PP0P_} RESET_B eco_held_word_high_3}
    {connect {u_sample_input.held_word_q\[5\]$_DFFE_PP0P_} RESET_B eco_held_word_high_3}
    {connect {u_sample_input.held_word_q\[18\]$_DFFE_PP0P_} RESET_B eco_held_word_high_3}
    {connect {u_sample_input.held_word_q\[20\]$_DFFE_PP0P_} RESET_B eco_held_word_high_3}
    {connect {u_sample_input.held_word_q\[21\]$_DFFE_PP0P_} RESET_B eco_held_word_high_3}
    {spare inv {Y eco_held_word_high_3}}
    {connect {u_sample_input.held_word_q\[15\]$_DFFE_PP0P_} RESET_B eco_held_word_high_2}
    {connect {u_sample_input.held_word_q\[13\]$_DFFE_PP0P_} RESET_B eco_held_word_high_2}
    {connect {u_sample_input.held_word_q\[0\]$_DFFE_PP0P_} RESET_B eco_held_word_high_2}
    {connect {u_sample_input.held_word_q\[16\]$_DFFE_PP0P_} RESET_B eco_held_word_high_2}
    {connect {u_sample_input.held_word_q\[22\]$_DFFE_PP0P_} RESET_B eco_held_word_high_2}
    {connect {u_sample_input.held_word_q\[12\]$_DFFE_PP0P_} RESET_B eco_held_word_high_2}
    {connect {u_sample_input.held_word_q\[19\]$_DFFE_PP0P_} RESET_B eco_held_word_high_2}
    {connect {u_sample_input.held_word_q\[30\]$_DFFE_PP0P_} RESET_B eco_held_word_high_2}
    {spare inv {Y eco_held_word_high_2}}
    {connect {u_sample_input.held_word_q\[11\]$_DFFE_PP0P_} RESET_B eco_held_word_high_0}
    {connect {u_sample_input.held_word_q\[7\]$_DFFE_PP0P_} RESET_B eco_held_word_high_0}
    {connect {u_sample_input.held_word_q\[9\]$_DFFE_PP0P_} RESET_B eco_held_word_high_0}
    {connect {u_sample_input.held_word_q\[6\]$_DFFE_PP0P_} RESET_B eco_held_word_high_0}
    {connect {u_sample_input.held_word_q\[10\]$_DFFE_PP0P_} RESET_B eco_held_word_high_0}
    {connect {u_sample_input.held_word_q\[8\]$_DFFE_PP0P_} RESET_B eco_held_word_high_0}
    {connect {u_sample_input.held_word_q\[25\]$_DFFE_PP0P_} RESET_B eco_held_word_high_0}
    {connect {u_sample_input.held_word_q\[27\]$_DFFE_PP0P_} RESET_B eco_held_word_high_0}
    {spare inv {Y eco_held_word_high_0}}
    {connect {u_sample_input.held_word_q\[17\]$_DFFE_PP0P_} RESET_B eco_held_word_high_1}
    {connect {u_sample_input.held_word_q\[26\]$_DFFE_PP0P_} RESET_B eco_held_word_high_1}
    {connect {u_sample_input.held_word_q\[4\]$_DFFE_PP0P_} RESET_B eco_held_word_high_1}
    {connect {u_sample_input.held_word_q\[24\]$_DFFE_PP0P_} RESET_B eco_held_word_high_1}
    {connect {u_sample_input.held_word_q\[1\]$_DFFE_PP0P_} RESET_B eco_held_word_high_1}
    {connect {u_sample_input.held_word_q\[23\]$_DFFE_PP0P_} RESET_B eco_held_word_high_1}
    {connect {u_sample_input.held_word_q\[3\]$_DFFE_PP0P_} RESET_B eco_held_word_high_1}
    {connect {u_sample_input.held_word_q\[2\]$_DFFE_PP0P_} RESET_B eco_held_word_high_1}
    {spare inv {Y eco_held_word_high_1}}
  }
}
