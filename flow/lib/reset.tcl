# Reset buffer trees

# Pins of registers' asynchronous resets on a net
proc reset_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $::reset_pin} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets that a reset synchronizer or its scan bypass drives to many registers
# Tie cells that stand in for an unused reset are left to repair.
proc reset_tree_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in [lmap entry [kit_list tie_cells.txt] {lindex $entry 0}]} {
      continue
    }
    if {[llength [reset_sinks $net]] > $::reset_tree_fanout} {
      lappend found $net
    }
  }
  return $found
}

# A node is a reset pin or a buffer of the level below, as {pin ITERM} or {buffer INST}
proc node_location {node} {
  lassign $node kind object
  if {$kind eq "pin"} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc node_input {node} {
  lassign $node kind object
  if {$kind eq "pin"} {
    return $object
  }
  return [$object findITerm $::reset_buffer_input]
}

# Split nodes by median cuts across the longer side until each group fits one driver
proc split_nodes {nodes fanout} {
  if {[llength $nodes] <= $fanout} {
    return [list $nodes]
  }
  set points [lmap node $nodes {list $node {*}[node_location $node]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]

  # Cut at a multiple of the fanout, so that leaves come out full
  set groups [expr {int(ceil([llength $nodes] / double($fanout)))}]
  set cut [expr {int(ceil($groups / 2.0)) * $fanout}]
  return [concat [split_nodes [lrange $sorted 0 $cut-1] $fanout] [split_nodes [lrange $sorted $cut end] $fanout]]
}

# Build a tree of buffers from a net to its reset pins, level by level
proc build_reset_tree {net} {
  set block [ord::get_db_block]
  set root [$net getName]
  set nodes [lmap iterm [reset_sinks $net] {list pin $iterm}]
  set sink_count [llength $nodes]
  set level 0
  set buffers 0
  while 1 {
    set fanout [lindex $::reset_level_fanouts [expr {min($level + 1, [llength $::reset_level_fanouts]) - 1}]]
    if {[llength $nodes] <= $fanout} {
      break
    }
    incr level
    set master [[ord::get_db] findMaster [lindex $::reset_level_buffers [expr {min($level, [llength $::reset_level_buffers]) - 1}]]]
    set next {}
    set index 0
    foreach group [split_nodes $nodes $fanout] {
      set name reset_tree_${root}_${level}_$index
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
      [$buffer findITerm $::reset_buffer_output] connect $output
      lappend next [list buffer $buffer]
      incr index
      incr buffers
    }
    set nodes $next
  }

  # Drive the top level from a strong buffer beside the source
  # The synchronizer's bypass multiplexer is too weak for wires that cross the core.
  set master [[ord::get_db] findMaster $::reset_root_buffer]
  set buffer [odb::dbInst_create $block $master reset_tree_${root}_root]
  set output [odb::dbNet_create $block reset_tree_${root}_root_net]
  foreach node $nodes {
    set input [node_input $node]
    $input disconnect
    $input connect $output
  }
  [$buffer findITerm $::reset_buffer_output] connect $output
  [$buffer findITerm $::reset_buffer_input] connect $net
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr level
  incr buffers
  puts [format "reset: %s drives %d reset pins through %d buffers in %d levels" $root $sink_count $buffers $level]
}

# Nets of the reset trees, from their names
proc reset_tree_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match reset_tree_* [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Report each reset tree's depth from its root to the reset pins
# Buffers and inverters count as levels, so repairs on the tree show too.
proc report_reset_trees {stage} {
  set depths {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm $::reset_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set depth 0
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [[$driver getInst] findITerm $::reset_buffer_input] ne "NULL" \
        && [is_repeater [$driver getInst]]} {
      incr depth
      set driver [[[[$driver getInst] findITerm $::reset_buffer_input] getNet] getFirstOutput]
    }
    set root [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    dict incr depths "$root $depth"
  }
  foreach key [lsort [dict keys $depths]] {
    lassign $key root depth
    report_to ${stage}_reset_trees.rpt [list puts [format "%s: reset root %-24s depth %2d, %5d reset pins" \
      $stage $root $depth [dict get $depths $key]]]
  }
}

# Report recovery and removal at the reset pins per scene
proc report_reset_slack {stage} {
  set pins [get_pins -hierarchical */$::reset_pin]
  foreach name [scenes] {
    report_to ${stage}_reset_trees.rpt [list report_checks -to $pins -path_delay max -scenes $name -format end -digits 3]
    report_to ${stage}_reset_trees.rpt [list report_checks -to $pins -path_delay min -scenes $name -format end -digits 3]
  }
}

# Space the upper levels' nets from their neighbours
# Their wires cross the core, and coupling to switching neighbours could
# otherwise pull a reset pin half way to the other supply.
proc space_reset_trees {} {
  create_ndr -name reset_spacing -spacing *2
  set spaced 0
  foreach name [reset_tree_net_names] {
    if {[regexp {_(\d+)_\d+_net$} $name -> level] && $level < $::reset_spaced_level} {
      continue
    }
    assign_ndr -ndr reset_spacing -net $name
    incr spaced
  }
  puts "reset: $spaced nets of the upper levels get double spacing"
}
