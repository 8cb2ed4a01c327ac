# Abstract check

source $::env(FLOW_SETUP)
set lef $::env(VIEW_LEF)
puts "lef_check: reading $lef"
read_lef $tech_lef
read_lef $lef
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL abstract/cell: no cell $design in $lef"
  puts "lef_check: FAIL"
  exit 1
}
set failures 0
set checked 0

proc result {name passed detail} {
  incr ::checked
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# Targets of the plan
set target_keepout_side 0.25
set target_obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_pin_layers {Metal2 Metal3}
set target_supply_layer TopMetal1
set chip_layer TopMetal2
set target_edges {
  left   {sample_clk sample_rst_n sample_valid sample_data*}
  right  {chip_valid chip_i* chip_q*}
  bottom {*}
}

# Outline and keep-out
set width [$master getWidth]
set height [$master getHeight]
set side [expr {round($target_keepout_side * $height)}]
set kx1 [expr {$width - $side}]
set ky1 [expr {$height - $side}]
set free_area [expr {double($width) * $height - double($side) * $side}]
puts "lef_check: outline [microns $width] x [microns $height] um, keep-out [microns $side] um from ([microns $kx1] [microns $ky1])"

# Sort the obstructions by layer
set by_layer {}
foreach box [$master getObstructions] {
  dict lappend by_layer [[$box getTechLayer] getName] $box
}

# Overlap outline is the outline less the keep-out
set polygons [llength [$master getPolygonObstructions]]
set boxes [expr {[dict exists $by_layer OVERLAP] ? [dict get $by_layer OVERLAP] : {}}]
set covered 0.0
set outside 0
foreach box $boxes {
  set covered [expr {$covered + [area $box]}]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
    incr outside
  }
}
result overlap/outline [expr {[llength $boxes] > 0 && abs($covered - $free_area) < 1.0 && $outside == 0}] \
  [format "%d polygon, %d boxes covering %.1f um2 of the %.1f um2 outside the keep-out" $polygons [llength $boxes] \
    [expr {$covered / $units / $units}] [expr {$free_area / $units / $units}]]

# Every signal layer obstructed outside the keep-out, and no more
foreach layer $target_obstruction_layers {
  set layer_boxes [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : {}}]
  set covered 0.0
  set crossing 0
  foreach box $layer_boxes {
    set covered [expr {$covered + [area $box]}]
    foreach other $layer_boxes {
      if {$other ne $box && [overlaps $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr crossing
      }
    }
  }
  result obstructions/$layer [expr {abs($covered - $free_area) < 1.0 && $crossing == 0}] \
    [format "%d boxes covering %.1f um2" [llength $layer_boxes] [expr {$covered / $units / $units}]]
}
foreach layer [list $target_supply_layer $chip_layer] {
  set count [expr {[dict exists $by_layer $layer] ? [llength [dict get $by_layer $layer]] : 0}]
  result obstructions/$layer [expr {$count == 0}] "$count obstructions"
}

# Nothing in the keep-out
set blocked {}
dict for {layer layer_boxes} $by_layer {
  foreach box $layer_boxes {
    if {[overlaps $box $kx1 $ky1 $width $height]} {
      lappend blocked $layer
    }
  }
}
result keepout/obstructions [expr {[llength $blocked] == 0}] \
  [expr {[llength $blocked] ? "obstructions on [join [lsort -unique $blocked] {, }]" : "none"}]
set intruders {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[overlaps $box $kx1 $ky1 $width $height]} {
        lappend intruders [$mterm getName]
      }
    }
  }
}
result keepout/pins [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength [lsort -unique $intruders]] pins, first [lindex $intruders 0]" : "none"}]

# Supply pins on TopMetal1
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    result pins/$net 0 "no pin"
    continue
  }
  set layers {}
  set stripes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr stripes
    }
  }
  set layers [lsort -unique $layers]
  result pins/$net [expr {[$mterm getSigType] eq $type && $layers eq [list $target_supply_layer] && $stripes > 0}] \
    "[$mterm getSigType], $stripes shapes on [join $layers {, }]"
}

# Signal pins on their edges
proc edge_of {name} {
  foreach {edge patterns} $::target_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
}

set signal_pins 0
set misplaced {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$mterm getName]
  set wanted [edge_of $name]
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $target_pin_layers} {
        lappend found "$layer"
      } elseif {[$box xMin] == 0} {
        lappend found left
      } elseif {[$box xMax] == $width} {
        lappend found right
      } elseif {[$box yMin] == 0} {
        lappend found bottom
      } elseif {[$box yMax] == $height} {
        lappend found top
      } else {
        lappend found inside
      }
    }
  }
  if {[lsort -unique $found] ne [list $wanted]} {
    lappend misplaced "$name on [join [lsort -unique $found] {, }]"
  }
}
result pins/edges [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge or layer, first [lindex $misplaced 0]" \
    : "$signal_pins signal pins on their edges, on [join $target_pin_layers { and }]"}]

if {$failures > 0} {
  puts "lef_check: FAIL, $failures of $checked checks failed"
  exit 1
}
puts "lef_check: PASS, $checked checks"
