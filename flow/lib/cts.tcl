# Clock tree stage

source flow/lib/start.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/trees.tcl
source flow/lib/trunk.tcl
source flow/lib/spares.tcl
source $block_dir/clock.tcl

open_corners place
set_dont_use [kit_list dont_use.txt]
set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers that feed a memory's inputs
proc feeding_clock_pins {inst} {
  set inputs {}
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend clocks $pin
    }
  }
  return $clocks
}

proc mean_arrival {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Nets of a clock tree, from its source net down through the tree buffers
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::clock_buffers} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Pick the tree net whose arrival, one buffer on, comes nearest the target
# Only nets with a load to spare count, and none of the memory branches.
# The reach from the memory's clock pins doubles until a net comes within
# the tolerance; past the die the nearest miss is taken.
proc pick_tap {nets x y target buffer_delay} {
  set best ""
  set best_error 1e9
  for {set reach $::clock_buffer_distance} {$reach < 2 * $::die_span} {set reach [expr {2 * $reach}]} {
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] > $::clock_fanout \
          || [string match memory_clock_* [$net getName]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::units)}]
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs([late_arrival $driver] + $buffer_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best_error <= $::memory_clock_tolerance} {
      break
    }
  }
  if {$best eq ""} {
    error "cts: no clock net with a load to spare"
  }
  return $best
}

proc pins_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# Take the memories' clock pins off the clock net
# The tree builder would balance them with the registers. They are hung
# higher on the tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $memory_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend memory_clocks $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: took [llength [concat {*}[dict values $memory_clocks]]] clock pins of [dict size $memory_clocks] memories off the tree"

# Build the trunk, then the trees below its taps and the other clocks' trees
# The tree builder works only on the nets that it is given, so the gates'
# output nets are listed too.
set tree_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {[get_full_name $port] in [dict keys $clock_trunks]} {
      set taps [build_trunk $net [dict get $clock_trunks [get_full_name $port]]]
      lappend trunk_taps {*}$taps
      lappend tree_nets {*}$taps
    } else {
      lappend tree_nets $net
    }
  }
}
foreach inst [$block getInsts] {
  if {[is_large_gate $inst]} {
    lappend tree_nets [[$inst findITerm $clock_gate_output] getNet]
  }
}
buffer_spread_gates $gate_span_limit
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew \
  -clk_nets [lmap net $tree_nets {$net getName}]

# Count port budgets from the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Even out the branches below the trunk
if {[info exists trunk_taps]} {
  balance_branches $trunk_taps $trunk_tolerance $trunk_delay_cell 8
  estimate_parasitics -placement
}

# Hang each memory on the tree ahead of its feeding registers
# A buffer beside the memory's clock pins drives them from the tree net
# whose arrival comes nearest the target. The delay from tap to pins is
# guessed first, then measured, and the tap picked again, up to three times.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_span [expr {([$die dx] + [$die dy]) / double($units)}]
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set memory_index 0
set memory_taps {}
foreach {inst entries} $memory_clocks {
  set iterms [lmap entry $entries {lindex $entry 0}]
  set source [lindex $entries 0 1]
  set feeding [feeding_clock_pins $inst]
  set target [expr {[mean_arrival $feeding] - $memory_clock_advance}]
  lassign [pins_center $iterms] x y

  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$memory_index]
  set net [odb::dbNet_create $block memory_clock_$memory_index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap [pick_tap [tree_nets $source] $x $y $target 0.1]
  [$buffer findITerm A] connect $tap
  dict set memory_taps $inst [list $buffer $tap $feeding $target]
  incr memory_index
}
foreach round {1 2 3} {
  estimate_parasitics -placement
  foreach {inst entry} $memory_taps {
    lassign $entry buffer tap feeding target
    set reached [late_arrival [lindex [dict get $memory_clocks $inst] 0 0]]
    if {abs($reached - $target) <= $memory_clock_tolerance} {
      continue
    }
    set delay [expr {$reached - [late_arrival [$tap getFirstOutput]]}]
    set source [lindex [dict get $memory_clocks $inst] 0 1]
    set input [$buffer findITerm A]
    set better [pick_tap [tree_nets $source] {*}[pins_center [list $input]] $target $delay]
    if {$better ne $tap} {
      $input disconnect
      $input connect $better
      dict set memory_taps $inst [list $buffer $better $feeding $target]
    }
  }
}

# Drive the tapped tree nets with a strong buffer
# A tap can lie hundreds of microns from its memory, and on a weak driver
# that long wire came within the noise allowance of the tap buffer's threshold.
set strengthened {}
foreach {inst entry} $memory_taps {
  set driver [[[[lindex $entry 0] findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set name [[$driver getInst] getName]
  if {$name ni $strengthened && [[[$driver getInst] getMaster] getName] ne $memory_tap_driver} {
    replace_cell [get_cells $name] $memory_tap_driver
    set_dont_touch $name
    lappend strengthened $name
  }
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Report the advance reached, late arrivals for the slow corner and early ones for the fast
foreach {inst entry} $memory_taps {
  lassign $entry buffer - feeding target
  set pin [sta_pin [lindex [dict get $memory_clocks $inst] 0 0]]
  set advance {}
  foreach arrival {arrival_max_rise arrival_min_rise} {
    set registers [mean [lmap feed $feeding {get_property $feed $arrival}]]
    lappend advance [expr {$registers - [get_property $pin $arrival]}] [get_property $pin $arrival]
  }
  set line [format "cts: %s advance %.3f ns at %.3f ns slow, %.3f ns at %.3f ns fast, %d feeding registers, tap %s" \
    [$inst getName] {*}$advance [llength $feeding] [[[$buffer findITerm A] getNet] getName]]
  report_to cts_memory_clocks.rpt [list puts $line]
}

# Keep the memory branches as built
foreach {inst entry} $memory_taps {
  set buffer [lindex $entry 0]
  set_dont_touch [list [$buffer getName] [[[$buffer findITerm X] getNet] getName]]
}

# Space the tapped tree nets from their neighbours
# A tap can lie hundreds of microns from its memory, and coupling on that
# long wire came within the noise allowance of the tap buffer's threshold.
create_ndr -name memory_tap_spacing -spacing *2
foreach {inst entry} $memory_taps {
  set tap [[[lindex $entry 0] findITerm A] getNet]
  if {[$tap getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr memory_tap_spacing -net [$tap getName]
  }
}
report_corner_slack cts_built

# Repair setup, then hold, in both modes at both corners
repair_timing -setup -setup_margin $clock_setup_margin
set memory_sinks [lmap entry [concat {*}[dict values $memory_clocks]] {sta_pin [lindex $entry 0]}]
set_memory_hold_uncertainty cts $memory_sinks $memory_hold_margin $clock_hold_margin
repair_timing -hold -hold_margin $clock_hold_margin
unset_clock_uncertainty -hold $memory_sinks
report_memory_hold_slack cts

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report
estimate_parasitics -placement
report_to cts_clocks.rpt {report_clock_latency -digits 3}
report_to cts_clocks.rpt {report_clock_skew -digits 3}
report_to cts_clocks.rpt {report_clock_skew -hold -digits 3}
report_memory_paths cts
report_corner_paths cts
report_corner_slack cts
report_trees cts $reset_pin
report_trees cts $scan_enable_pin
report_reset_slack cts
check_spares cts
save_stage cts
