# Buffer trees for reset and scan enable nets

# Input pins of one name on a net
proc pin_sinks {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets that drive more pins of one name than a buffer may
# Tie nets are skipped, because placement gives each group of their loads
# a tie cell of its own.
proc high_fanout_nets {pin} {
  set ties [lmap entry [kit_list tie_cells.txt] {lindex $entry 0}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $ties} {
      continue
    }
    if {[llength [pin_sinks $net $pin]] > $::tree_fanout} {
      lappend found $net
    }
  }
  return $found
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A node is a pin or a buffer of the level below, as {pin ITERM} or {buffer INST}
proc node_location {node} {
  return [box_center [[lindex $node 1] getBBox]]
}

proc node_input {node} {
  lassign $node kind object
  if {$kind eq "pin"} {
    return $object
  }
  return [$object findITerm $::tree_buffer_input]
}

# Split nodes by median cuts across the longer side until each group fits one driver
# A group that fits the fanout but spreads wider than the span limit (half
# perimeter, in database units) is halved again.
proc split_nodes {nodes fanout {span_limit 0}} {
  if {[llength $nodes] <= 1} {
    return [list $nodes]
  }
  set points [lmap node $nodes {list $node {*}[node_location $node]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] <= $fanout && ($span_limit <= 0 || $span_x + $span_y <= $span_limit)} {
    return [list $nodes]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]

  # Cut at a multiple of the fanout, so that groups come out full
  set groups [expr {int(ceil([llength $nodes] / double($fanout)))}]
  set cut [expr {int(ceil($groups / 2.0)) * $fanout}]
  if {$groups == 1} {
    set cut [expr {[llength $nodes] / 2}]
  }
  return [concat [split_nodes [lrange $sorted 0 $cut-1] $fanout $span_limit] \
    [split_nodes [lrange $sorted $cut end] $fanout $span_limit]]
}

# Where a net's driver stands, an instance or a port
proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      return [box_center [$bpin getBBox]]
    }
  }
  error "trees: [$net getName] has no driver"
}

# Build a tree of buffers from a net to its pins of one name, level by level
proc build_tree {net pin prefix} {
  set block [ord::get_db_block]
  set root [$net getName]
  set nodes [lmap iterm [pin_sinks $net $pin] {list pin $iterm}]
  set sink_count [llength $nodes]
  set level 0
  set buffers 0
  while 1 {
    set fanout [lindex $::tree_level_fanouts [expr {min($level + 1, [llength $::tree_level_fanouts]) - 1}]]
    if {[llength $nodes] <= $fanout} {
      break
    }
    incr level
    set master [[ord::get_db] findMaster [lindex $::tree_level_buffers [expr {min($level, [llength $::tree_level_buffers]) - 1}]]]
    set next {}
    set index 0
    set span_limit [expr {$level == 1 ? round($::tree_leaf_span * [[ord::get_db_tech] getDbUnitsPerMicron]) : 0}]
    foreach group [split_nodes $nodes $fanout $span_limit] {
      set name ${prefix}_${root}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      set xs {}
      set ys {}
      foreach node $group {
        lassign [node_location $node] x y
        lappend xs $x
        lappend ys $y
        set input [node_input $node]
        $input disconnect
        $input connect $output
      }
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm $::tree_buffer_output] connect $output
      lappend next [list buffer $buffer]
      incr index
      incr buffers
    }
    set nodes $next
  }

  # Drive the top level from a strong buffer beside the source
  # A reset synchronizer's bypass multiplexer is too weak for wires that cross the core.
  set master [[ord::get_db] findMaster $::tree_root_buffer]
  set buffer [odb::dbInst_create $block $master ${prefix}_${root}_root]
  set output [odb::dbNet_create $block ${prefix}_${root}_root_net]
  foreach node $nodes {
    set input [node_input $node]
    $input disconnect
    $input connect $output
  }
  [$buffer findITerm $::tree_buffer_output] connect $output
  [$buffer findITerm $::tree_buffer_input] connect $net
  $buffer setLocation {*}[driver_location $net]
  $buffer setPlacementStatus PLACED
  incr level
  incr buffers
  puts [format "trees: %s drives %d %s pins through %d buffers in %d levels" $root $sink_count $pin $buffers $level]
}

# Break a tree's long branches with repeaters
# A wire that crosses much of the core couples to hundreds of nets, and their
# switching could pull it to a pin's threshold against its driver. Each load
# farther than the limit from its driver gets a chain of repeaters along the
# way, one every limit, so that no net of the tree reaches far.
proc repeat_long_branches {prefix limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($limit * $units)}]
  set repeaters 0
  foreach name [tree_net_names $prefix] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [box_center [[$driver getInst] getBBox]] x0 y0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [box_center [[$load getInst] getBBox]] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $step} {
        continue
      }

      # Walk the L from the driver, along x first
      set upstream $net
      for {set walked $step} {$walked < $distance} {incr walked $step} {
        if {$walked <= abs($x1 - $x0)} {
          set x [expr {$x0 + ($x1 >= $x0 ? $walked : -$walked)}]
          set y $y0
        } else {
          set x $x1
          set rest [expr {$walked - abs($x1 - $x0)}]
          set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
        }
        set name ${prefix}_repeat_$repeaters
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm $::tree_buffer_input] connect $upstream
        [$buffer findITerm $::tree_buffer_output] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set upstream $output
        incr repeaters
      }
      $load disconnect
      $load connect $upstream
    }
  }
  puts [format "trees: %d repeaters on %s branches over %.0f um" $repeaters $prefix $limit]
}

# Nets of the trees, from their names
proc tree_net_names {prefix} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${prefix}_* [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Buffers of the trees, from their names
proc tree_inst_names {prefix} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Report each tree's depth from its root to the pins of one name
# Buffers and inverters count as levels, so repairs on a tree show too.
proc report_trees {stage pin} {
  set depths {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set depth 0
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [[$driver getInst] findITerm $::tree_buffer_input] ne "NULL" \
        && [is_repeater [$driver getInst]]} {
      incr depth
      set net [[[$driver getInst] findITerm $::tree_buffer_input] getNet]
      set driver [$net getFirstOutput]
    }
    if {$driver ne "NULL"} {
      set root [[$driver getInst] getName]
    } else {
      set root "port [[lindex [$net getBTerms] 0] getName]"
    }
    dict incr depths [list $root $depth]
  }
  foreach key [lsort [dict keys $depths]] {
    lassign $key root depth
    report_to ${stage}_trees.rpt [list puts [format "%s: %s root %-24s depth %2d, %5d pins" \
      $stage $pin $root $depth [dict get $depths $key]]]
  }
}

# Report recovery and removal at the reset pins per scene
proc report_reset_slack {stage} {
  set pins [get_pins -hierarchical */$::reset_pin]
  foreach name [scenes] {
    report_to ${stage}_trees.rpt [list report_checks -to $pins -path_delay max -scenes $name -format end -digits 3]
    report_to ${stage}_trees.rpt [list report_checks -to $pins -path_delay min -scenes $name -format end -digits 3]
  }
}

# Space the reset trees' upper levels from their neighbours
# Their wires cross the core, and coupling to switching neighbours could
# otherwise pull a reset pin half way to the other supply.
proc space_reset_trees {} {
  create_ndr -name reset_spacing -spacing *2
  set spaced 0
  foreach name [tree_net_names reset_tree] {
    if {[regexp {_(\d+)_\d+_net$} $name -> level] && $level < $::reset_spaced_level} {
      continue
    }
    assign_ndr -ndr reset_spacing -net $name
    incr spaced
  }
  puts "trees: $spaced nets of the reset trees' upper levels get double spacing"
}
