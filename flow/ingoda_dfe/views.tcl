# Ingoda-DFE hand-off view settings

# Typical corner, used for the timing model alone
set typ_corner typ_1p20V_25C
set typ_libs [list $cell_libs/sg13g2_stdcell_$typ_corner.lib]
foreach macro $macros {
  lappend typ_libs $kit/sg13g2_sram/lib/${macro}_$typ_corner.lib
}
set view_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

# Parasitic corners as resistance and capacitance factors on the nominal extraction
# The flow's extraction rules hold one nominal model. The corners scale it as
# sign-off does, capacitance alone, so that the chip times the block as it was signed off.
set parasitic_corners [dict create typ {1.0 1.0}]
dict for {corner factor} $corner_capacitance {
  dict set parasitic_corners $corner [list 1.0 $factor]
}

# Abstract
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1

# Netlist without physical cells
set physical_cells [concat [kit_list fill_cells.txt] [lindex [kit_list diode_cell.txt] 0 0]]
