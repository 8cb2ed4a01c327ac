# Layout picture

source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show cells, macros, pins and the grid without signal wires, and the spare groups highlighted
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/Metal1" visible false
select -type Inst -name "spare_*" -highlight 2
gui::fit

# Save the whole die, since the view needs an area before it is drawn
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] -width 1600 \
  [file normalize $::env(FLOW_IMAGE)]
if {![file exists $::env(FLOW_IMAGE)]} {
  error "picture: no image written"
}
puts "picture: wrote $::env(FLOW_IMAGE)"
