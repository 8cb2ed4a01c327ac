# Ingoda-DFE spare cells

# Grid of groups (derived in the plan)
set spare_pitch 150.0
set spare_group_rows 4

# Cells of one group, by kind
set spare_mix {
  sdfrbpq sg13g2_sdfrbpq_1 2
  mux2    sg13g2_mux2_1    1
  nand2   sg13g2_nand2_1   2
  nand2x2 sg13g2_nand2_2   1
  nor2    sg13g2_nor2_1    2
  xor2    sg13g2_xor2_1    1
  a21oi   sg13g2_a21oi_1   1
  o21ai   sg13g2_o21ai_1   1
  a22oi   sg13g2_a22oi_1   1
  inv     sg13g2_inv_1     2
  buf     sg13g2_buf_4     1
}

# Every input is tied low, so each flop is held in reset with its clock off.
set spare_tie low

# The tree builder stops on a kept cell that it has to reconnect (ODB-0370),
# so the flops stay open to the tools and only their fixed place holds them.
set spare_free_kinds {sdfrbpq}
