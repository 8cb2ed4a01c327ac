# Ingoda-DFE timing corners

# Setup binds at the slow corner, hold at both.
# The memories have no view at -40 C, so the fast corner takes their -55 C one.
set fast_corner fast_1p32V_m40C
set fast_memory_corner fast_1p32V_m55C
set fast_libs [list $cell_libs/sg13g2_stdcell_$fast_corner.lib]
foreach macro $macros {
  lappend fast_libs $kit/sg13g2_sram/lib/${macro}_$fast_memory_corner.lib
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]

# Wire capacitance of each corner over the nominal extraction, as sign-off scales it
set corner_capacitance {slow 1.12 fast 0.88}
