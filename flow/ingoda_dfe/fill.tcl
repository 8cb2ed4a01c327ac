# Ingoda-DFE fill settings

# The free area of each layer is cut along grids of squares, largest first,
# that stand this far apart. The space is the kit's fill spacing, or wider
# where a layer would come too near its maximum density.
# TopMetal2 belongs to the chip and gets no fill.
set fill_edge_margin 1.5
set fill_layers {
  Activ     {sizes {5.0 2.0}  space 1.0}
  GatPoly   {sizes {5.0 2.0}  space 1.0}
  Metal1    {sizes {5.0 2.0}  space 0.6}
  Metal2    {sizes {5.0 2.0}  space 0.6}
  Metal3    {sizes {5.0 2.0}  space 0.6}
  Metal4    {sizes {5.0 2.0}  space 1.0}
  Metal5    {sizes {5.0 2.0}  space 1.5}
  TopMetal1 {sizes {10.0 5.0} space 5.0}
}
