# Pictures of an engineering change

source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the spares that the change took, from its spare record
set taken {}
set handle [open $::env(FLOW_SPARES)]
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 6] eq "taken"} {
    lappend taken [$block findInst [lindex $fields 0]]
  }
}
close $handle
if {[llength $taken] == 0} {
  puts "picture: the change took no spare"
}

# Show cells, macros, pins and the grid, the spare groups and the taken spares with their nets
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/Metal1" visible false
select -type Inst -name "spare_*" -highlight 2
set xs {}
set ys {}
foreach inst $taken {
  select -type Inst -name [$inst getName] -highlight 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    select -type Net -name [$net getName] -highlight 0
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
}
gui::fit

# Save the whole die, since the view needs an area before it is drawn
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] -width 1600 \
  [file normalize $::env(FLOW_IMAGE)]

# Save the change's area, 20 um round the pins of its nets
if {[llength $xs] > 0} {
  set margin [expr {20.0 * $units}]
  set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $units}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $units}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $units}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $units}]]
  save_image -area $area -width 1600 [file normalize $::env(FLOW_DETAIL_IMAGE)]
  puts "picture: change's area [join $area { }] um"
}
foreach image [list $::env(FLOW_IMAGE) $::env(FLOW_DETAIL_IMAGE)] {
  if {![file exists $image]} {
    error "picture: no image $image written"
  }
}
puts "picture: wrote $::env(FLOW_IMAGE) and $::env(FLOW_DETAIL_IMAGE)"
