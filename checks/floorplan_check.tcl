# Floorplan and scan check

source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

# Run a script on each shape of a routed wire
# The database gives a wire's shapes only path by path through an iterator, which fills one shape in turn.
proc each_wire_shape {wire name script} {
  upvar 1 $name shape
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      uplevel 1 $script
    }
  }
}

# Targets of the floorplan and scan plan
set target_utilization 0.52
set target_aspect 1.6
set target_die {2110.56 1319.22}
set target_keepout_side 0.25
set target_signal_layers {Metal1 Metal5}
set target_chains {core_clk 6 sample_clk 1 reg_clk 1}
set target_edges {
  left   {sample_clk sample_rst_n sample_valid sample_data*}
  right  {chip_valid chip_i* chip_q*}
  bottom {*}
}
set chip_layer TopMetal2

# Hold the flow's settings to the targets
result settings/utilization [expr {$utilization == $target_utilization}] "flow sets $utilization, plan $target_utilization"
result settings/aspect [expr {$aspect == $target_aspect}] "flow sets $aspect, plan $target_aspect"
result settings/keepout [expr {$keepout_side == $target_keepout_side}] \
  "flow sets $keepout_side of the height, plan $target_keepout_side"
result settings/chains [expr {$scan_chains eq $target_chains}] "flow sets {$scan_chains}, plan {$target_chains}"
result settings/signal_layers [expr {$signal_layers eq $target_signal_layers}] \
  "flow sets [join $signal_layers -], plan [join $target_signal_layers -]"
set layers_file $::env(FLOW_TECH_DIR)/layers.tcl
set handle [open $layers_file]
set text [read $handle]
close $handle
proc level {name} {
  set layer [$::tech findLayer $name]
  return [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}
set low [level [lindex $target_signal_layers 0]]
set high [level [lindex $target_signal_layers 1]]
set ranges [regexp -all -inline -line {^set_routing_layers .*$} $text]
set inside [expr {[llength $ranges] > 0}]
foreach line $ranges {
  foreach {option range} [lrange $line 1 end] {
    lassign [split $range -] bottom top
    if {[level $bottom] < $low || [level $top] > $high || [level $bottom] < 0} {
      set inside 0
    }
  }
}
result settings/routing_layers $inside \
  "$layers_file routes on {[join $ranges {; }]}, plan [join $target_signal_layers -]"

# Outline
# A DEF keeps no core area, so the core is taken as the box around the rows and macros.
set die [$block getDieArea]
set boxes [lmap row [$block getRows] {$row getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set core_box {}
foreach box $boxes {
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$core_box eq ""} {
    set core_box $edges
  }
  lassign $core_box x1 y1 x2 y2
  set core_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign $core_box core_x1 core_y1 core_x2 core_y2
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$width / $height}]
result outline/aspect [expr {abs($ratio - $target_aspect) <= 0.005 * $target_aspect}] \
  [format "die %.2f x %.2f um, %.4f to 1" $width $height $ratio]
lassign $target_die target_width target_height
result outline/fixed [expr {abs($width - $target_width) < 0.005 && abs($height - $target_height) < 0.005}] \
  [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um" $width $height $target_width $target_height]

# Keep-out in the northeast corner
set side [expr {round($target_keepout_side * [$die dy])}]
set kx1 [expr {[$die xMax] - $side}]
set ky1 [expr {[$die yMax] - $side}]
set kx2 [$die xMax]
set ky2 [$die yMax]
set keepout "[microns $kx1] [microns $ky1] [microns $kx2] [microns $ky2]"

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $kx1 $ky1 $kx2 $ky2]} {
    set hard 1
  }
}
result keepout/placement_blockage $hard "hard placement blockage over {$keepout}"

set unblocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers $box $kx1 $ky1 $kx2 $ky2]} {
      set found 1
    }
  }
  if {!$found} {
    lappend unblocked [$layer getName]
  }
}
result keepout/routing_blockage [expr {[llength $unblocked] == 0}] \
  "routing blockage over the keep-out on every routing layer; missing on {$unblocked}"

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
    lappend inside [$inst getName]
  }
}
result keepout/cells [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 4]"

set inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx1 $ky1 $kx2 $ky2]} {
    incr inside
  }
}
result keepout/rows [expr {$inside == 0}] "$inside rows inside"

set grid 0
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $kx1 $ky1 $kx2 $ky2]} {
        incr grid
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    each_wire_shape $wire shape {
      if {[overlaps $shape $kx1 $ky1 $kx2 $ky2]} {
        incr wires
      }
    }
  }
}
result keepout/grid [expr {$grid == 0}] "$grid supply shapes inside"
result keepout/wires [expr {$wires == 0}] "$wires signal wire shapes inside"

set inside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $kx1 $ky1 $kx2 $ky2]} {
        lappend inside [$bterm getName]
      }
    }
  }
}
result keepout/pins [expr {[llength $inside] == 0}] "[llength $inside] pins inside [lrange $inside 0 4]"

# Utilization of the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set overlap_x [expr {max(0, min($kx2, $core_x2) - max($kx1, $core_x1))}]
set overlap_y [expr {max(0, min($ky2, $core_y2) - max($ky1, $core_y1))}]
set usable [expr {[microns [expr {$core_x2 - $core_x1}]] * [microns [expr {$core_y2 - $core_y1}]] \
  - [microns $overlap_x] * [microns $overlap_y]}]
set measured [expr {($cell_area + $macro_area) / $usable}]
result utilization [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 of core less keep-out (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f points" \
    [expr {100 * $measured}] $usable $cell_area $macro_area [expr {100 * $target_utilization}] \
    [expr {100 * $utilization_tolerance}]]

# Pins by edge
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return left
  }
  if {[$box xMax] >= [$die xMax]} {
    return right
  }
  if {[$box yMin] <= [$die yMin]} {
    return bottom
  }
  if {[$box yMax] >= [$die yMax]} {
    return top
  }
  return inside
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

set wrong {}
set counts {}
foreach bterm [signal_ports] {
  set name [$bterm getName]
  foreach {edge patterns} $target_edges {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} {
      break
    }
  }
  set actual [pin_edge $bterm]
  dict incr counts $edge
  if {$actual ne $edge} {
    lappend wrong "$name on $actual, not $edge"
  }
}
result pins/edges [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge ([join [lrange $wrong 0 4] {, }]); $counts"

# Memory orientation
proc macro_lane {inst} {
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  return $lane
}

proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$sum / $count < $middle ? "south" : "north"}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set taps {}
set histories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tap_master} {
    dict lappend taps [macro_lane $inst] $inst
  } elseif {$master eq $history_master} {
    dict set histories [macro_lane $inst] $inst
  }
}
result macros/count [expr {[llength [concat {*}[dict values $taps]]] == 4 && [dict size $histories] == 2}] \
  "[llength [concat {*}[dict values $taps]]] tap and [dict size $histories] history memories"

foreach lane [lsort [dict keys $histories]] {
  set history [dict get $histories $lane]
  foreach tap [dict get $taps $lane] {
    set towards [expr {[centre_y $history] < [centre_y $tap] ? "south" : "north"}]
    result macros/orientation/[$tap getName] [expr {[pin_side $tap] eq $towards}] \
      "[$tap getOrient], pins face [pin_side $tap], lane $lane band lies $towards"
  }
  set tap [lindex [dict get $taps $lane] 0]
  set towards [expr {[centre_y $tap] < [centre_y $history] ? "south" : "north"}]
  result macros/orientation/[$history getName] [expr {[pin_side $history] eq $towards}] \
    "[$history getOrient], pins face [pin_side $history], lane $lane band lies $towards"
}

proc gap {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  set dx [expr {max(0, max([$p xMin], [$q xMin]) - min([$p xMax], [$q xMax]))}]
  set dy [expr {max(0, max([$p yMin], [$q yMin]) - min([$p yMax], [$q yMax]))}]
  return [microns [expr {max($dx, $dy)}]]
}

foreach lane [dict keys $taps] {
  lassign [dict get $taps $lane] first second
  set distance [gap $first $second]
  result macros/tap_gap/$lane [expr {$distance >= $tap_gap}] [format "%.2f um between lane %s taps" $distance $lane]
}
set closest 1e9
foreach tap [concat {*}[dict values $taps]] {
  foreach history [dict values $histories] {
    set closest [expr {min($closest, [gap $tap $history])}]
  }
}
result macros/history_halo [expr {$closest >= $history_halo}] [format "%.2f um from the history pair to a tap memory" $closest]

# Scan chains
set plain {}
set scan {}
set handle [open $::env(FLOW_KIT_LISTS)/scan_pairs.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    lappend plain [lindex $line 0]
    lappend scan [lindex $line 1]
  }
}
close $handle

proc passes_through {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# A chain end's gate: an AND whose other input comes from scan_mode
proc scan_mode_gate {inst iterm} {
  if {![string match "sg13g2_and2*" [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  return [expr {[source_port [$inst findITerm B]] eq $::scan_mode_port}]
}

# Find the scan data pins and ports that a net reaches through buffers
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_outputs*" [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [[$inst getMaster] getName] in $::scan} {
        lappend found $inst
      } elseif {[passes_through $inst] || [scan_mode_gate $inst $iterm]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Follow a pin back through buffers and gates to a port
proc source_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        if {$next eq "" || [[$input getMTerm] getName] eq $::clock_pin} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# A spare flop with its clock on a tie cell and its output open
proc tied_spare {inst} {
  if {![regexp {^spare_\d+_[a-z0-9]+_\d+$} [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm $::clock_pin]
  set q [$inst findITerm $::scan_output_pin]
  if {$clock eq "NULL" || $q eq "NULL" || [$q getNet] ne "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set flops {}
set first_stages {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[tied_spare $inst]} {
    incr spare_flops
    continue
  }
  set names [list [$inst getName]]
  set q [$inst findITerm $scan_output_pin]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} {
    lappend names [[$q getNet] getName]
  }
  set first 0
  foreach name $names {
    foreach pattern $scan_skip {
      if {[string match $pattern $name]} {
        set first 1
      }
    }
  }
  if {$master in $scan} {
    dict set flops $inst $first
  } elseif {$master in $plain} {
    dict set first_stages $inst $first
  }
}
set unswapped {}
foreach {inst first} $first_stages {
  if {!$first} {
    lappend unswapped [$inst getName]
  }
}
result scan/swapped [expr {[llength $unswapped] == 0}] \
  "[dict size $flops] scan flops, [dict size $first_stages] plain flops, of which [llength $unswapped] are not synchronizer first stages [lrange $unswapped 0 4], and $spare_flops spare flops tied off"

set domains {}
foreach {clock count} $target_chains {
  for {set i 0} {$i < $count} {incr i} {
    lappend domains $clock
  }
}
set visited {}
set chain_count 0
set total 0
foreach clock $domains {
  set index $chain_count
  incr chain_count
  set port "$scan_inputs\[$index\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result scan/chain/$index 0 "no net on $port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set problems {}
  set end ""
  while {1} {
    set next [reached $net]
    if {[llength $next] != 1} {
      lappend problems "[llength $next] successors after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match "$scan_outputs*" $next]} {
      set end $next
      break
    }
    if {[dict exists $visited $next]} {
      lappend problems "[$next getName] is in two chains or a loop"
      break
    }
    dict set visited $next $index
    incr length
    set domain [source_port [$next findITerm $clock_pin]]
    if {$domain ne $clock} {
      lappend problems "[$next getName] is clocked from $domain"
    }
    if {[dict exists $flops $next] && [dict get $flops $next]} {
      lappend problems "[$next getName] is a synchronizer first stage"
    }
    set enable [source_port [$next findITerm $scan_enable_pin]]
    if {$enable ne $scan_enable} {
      lappend problems "[$next getName] has its scan enable from '$enable'"
    }
    set q [$next findITerm $scan_output_pin]
    if {[$q getNet] eq "NULL"} {
      lappend problems "[$next getName] drives nothing"
      break
    }
    set net [$q getNet]
  }
  set expected "$scan_outputs\[$index\]"
  if {$end ne "" && $end ne $expected} {
    lappend problems "ends on $end, not $expected"
  }
  incr total $length
  result scan/chain/$index [expr {[llength $problems] == 0 && $length > 0}] \
    "$clock, $length flops from $port to [expr {$end eq {} ? {nowhere} : $end}] [join [lrange $problems 0 4] {; }]"
}
result scan/chains [expr {[llength $domains] == 8 && $total == [dict size $flops]}] \
  "[llength $domains] chains hold $total of [dict size $flops] scan flops"

# Layers of signals and the chip's layer
set high {}
set chip_shapes 0
set top_routing [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
foreach bterm [signal_ports] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_routing} {
        lappend high "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    each_wire_shape $wire shape {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
        lappend high "net [$net getName] on [$layer getName]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $chip_layer} {
        incr chip_shapes
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq $chip_layer} {
            incr chip_shapes
          }
        }
      }
    }
  }
}
result layers/signals [expr {[llength $high] == 0}] \
  "[llength $high] signal shapes above [lindex $target_signal_layers 1] [lrange $high 0 4]"
result layers/chip [expr {$chip_shapes == 0}] "$chip_shapes shapes on $chip_layer"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
