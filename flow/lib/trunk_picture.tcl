# Clock trunk picture

source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show the cells and macros with the trunk's wires and buffers highlighted
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/Metal1" visible false
select -type Net -name "$::env(FLOW_TRUNK)*" -highlight 0
select -type Inst -name "$::env(FLOW_TRUNK)*" -highlight 1
gui::fit

# Save the whole die
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] -width 1600 \
  [file normalize $::env(FLOW_IMAGE)]
if {![file exists $::env(FLOW_IMAGE)]} {
  error "picture: no image written"
}
puts "picture: wrote $::env(FLOW_IMAGE)"
