# Fill settings that break the kit's fill rules

set fill_edge_margin 1.5
set fill_layers {
  Activ     {sizes {5.0 0.5}  space 1.0}
  Metal2    {sizes {5.0 2.0}  space 0.3}
  TopMetal1 {sizes {12.0 5.0} space 5.0}
  TopMetal2 {sizes {10.0}     space 5.0}
}
