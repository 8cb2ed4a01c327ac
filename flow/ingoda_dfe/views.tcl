# Ingoda-DFE hand-off view settings

# Typical corner, used for the timing model alone
set typ_corner typ_1p20V_25C
set typ_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$typ_corner.lib]
foreach macro $macros {
  lappend typ_libs $kit/sg13g2_sram/lib/${macro}_$typ_corner.lib
}
set view_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

# Parasitic corners as resistance and capacitance factors on the nominal extraction
# The flow's extraction rules hold one nominal model. The kit's max and min rules give
# this block 11.5% more and 11.8% less capacitance than its nominal rules, and 17% more
# and less wire resistance per um on Metal2 to Metal5, so those factors make the slow and fast corners.
set parasitic_corners {slow {1.17 1.115} typ {1.0 1.0} fast {0.83 0.882}}

# Abstract
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1

# Netlist without physical cells
set physical_cells [concat [kit_list fill_cells.txt] [lindex [kit_list diode_cell.txt] 0 0]]
