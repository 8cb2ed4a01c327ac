# Clock trunk

proc trunk_units {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc trunk_microns {units} {
  return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_gate_cells}]
}

# Clock sinks of a net, registers and clock gates
proc net_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Place each clock gate among the registers that it gates
# Gates with fewer loads go first, so that a gate behind another counts
# where it now stands. Legalization later moves each to a free site.
proc place_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst] && [[$inst findITerm $::clock_gate_output] getNet] ne "NULL"} {
      lappend gates [list $inst [llength [net_sinks [[$inst findITerm $::clock_gate_output] getNet]]]]
    }
  }
  foreach entry [lsort -integer -index 1 $gates] {
    set gate [lindex $entry 0]
    set xs {}
    set ys {}
    foreach load [net_sinks [[$gate findITerm $::clock_gate_output] getNet]] {
      lassign [iterm_center $load] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $height / 2}]
    $gate setPlacementStatus PLACED
  }
  puts "trunk: placed [llength $gates] clock gates at the centre of their loads"
}

# A gate that drives more than a leaf may takes a branch of the trunk
proc is_large_gate {inst} {
  return [expr {[is_clock_gate $inst] && \
    [llength [net_sinks [[$inst findITerm $::clock_gate_output] getNet]]] > $::clock_fanout}]
}

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $::tree_buffer_output] connect $net
  [$inst findITerm $::tree_buffer_input] connect $input
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_buffers $inst
  lappend ::trunk_nets $net
  return $net
}

# Repeat a wire from one point to another, along x first
# Returns the net that reaches the end point.
proc trunk_run {prefix master net x0 y0 x1 y1 step} {
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($distance) / $step)) - 1}]
  if {$count < 1} {
    return $net
  }
  set pitch [expr {double($distance) / ($count + 1)}]
  for {set index 1} {$index <= $count} {incr index} {
    set walked [expr {round($index * $pitch)}]
    if {$walked <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? $walked : -$walked)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$walked - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
    }
    set net [trunk_buffer ${prefix}_$index $master $x $y $net]
  }
  return $net
}

# Split a box into its four quadrants
proc quadrants {box} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  return [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
}

proc box_middle {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Build an H-tree of four-way branches over a box
# Each node drives the four quadrant centres one level down. Returns the
# leaf taps as {net box} pairs.
proc trunk_htree {prefix master net box levels} {
  lassign [box_middle $box] x y
  dict lappend ::trunk_level_nets $levels [list $net $x $y]
  if {$levels == 0} {
    return [list [list $net $box]]
  }
  set taps {}
  set index 0
  foreach quadrant [quadrants $box] {
    lassign [box_middle $quadrant] x y
    set child [trunk_buffer ${prefix}_$index $master $x $y $net]
    lappend taps {*}[trunk_htree ${prefix}_$index $master $child $quadrant [expr {$levels - 1}]]
    incr index
  }
  return $taps
}

# Trunk net of one level nearest a point, with a load to spare
proc nearest_trunk_net {level x y} {
  set best ""
  set best_distance 1e18
  if {![dict exists $::trunk_level_nets $level]} {
    error "trunk: no trunk net of level $level or below has a load to spare"
  }
  foreach entry [dict get $::trunk_level_nets $level] {
    lassign $entry net node_x node_y
    if {[llength [net_sinks $net]] >= $::clock_fanout} {
      continue
    }
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Build the trunk of a clock from its port to taps over the sinks
# The sinks go to the tap whose box holds them. Returns the tap nets.
proc build_trunk {net prefix} {
  set db [ord::get_db]
  set master [$db findMaster $::trunk_buffer]
  set ::trunk_buffers {}
  set ::trunk_nets {}
  set ::trunk_level_nets [dict create]
  place_clock_gates
  set sinks [net_sinks $net]

  # Box of the sinks
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

  # Drive from the port to the middle of the box
  set bterm [lindex [$net getBTerms] 0]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set die [[ord::get_db_block] getCoreArea]
  set start_x [expr {min(max($port_x, [$die xMin]), [$die xMax])}]
  set start_y [expr {min(max($port_y, [$die yMin]), [$die yMax])}]
  lassign [box_middle $box] middle_x middle_y

  # Take the sinks off the port net
  foreach iterm $sinks {
    $iterm disconnect
  }
  set feed [trunk_run ${prefix}_feed $master $net $start_x $start_y $middle_x $middle_y [trunk_units $::trunk_repeat_distance]]
  set level [expr {$::trunk_levels + [llength $::trunk_nets]}]
  foreach feed_net $::trunk_nets {
    dict lappend ::trunk_level_nets $level [list $feed_net {*}[iterm_center [$feed_net getFirstOutput]]]
    incr level -1
  }
  set root [trunk_buffer ${prefix}_root $master $middle_x $middle_y $feed]
  set taps [trunk_htree ${prefix}_h $master $root $box $::trunk_levels]

  # Hang each large clock gate on the trunk beside it, a level above the taps
  # A small gate drives its registers itself and hangs on a tap like them.
  set gates {}
  foreach iterm $sinks {
    if {[is_large_gate [$iterm getInst]]} {
      for {set level 1} {[nearest_trunk_net $level {*}[iterm_center $iterm]] eq ""} {incr level} {
      }
      $iterm connect [nearest_trunk_net $level {*}[iterm_center $iterm]]
      lappend gates $iterm
    }
  }

  # Hang every other sink on the tap of its box
  set tap_nets {}
  foreach tap $taps {
    lassign $tap tap_net tap_box
    lassign $tap_box x0 y0 x1 y1
    lappend tap_nets $tap_net
    foreach iterm $sinks {
      lassign [iterm_center $iterm] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [$iterm getNet] eq "NULL"} {
        $iterm connect $tap_net
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
      error "trunk: [[$iterm getInst] getName] lies in no tap's box"
    }
  }

  # Remove the branches that serve nothing
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst $::trunk_buffers {
      set output [[$inst findITerm $::tree_buffer_output] getNet]
      if {[llength [net_sinks $output]] == 0} {
        set ::trunk_buffers [lsearch -all -inline -not -exact $::trunk_buffers $inst]
        set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $output]
        set tap_nets [lsearch -all -inline -not -exact $tap_nets $output]
        dict for {level entries} $::trunk_level_nets {
          dict set ::trunk_level_nets $level [lsearch -all -inline -not -index 0 -exact $entries $output]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      }
    }
  }

  # Route the trunk wide on the upper layers and keep it as built
  create_ndr -name ${prefix}_rule -width $::trunk_width -spacing $::trunk_spacing
  foreach trunk_net $::trunk_nets {
    if {$trunk_net ni $tap_nets} {
      assign_ndr -ndr ${prefix}_rule -net [$trunk_net getName]
      set_net_routing -layers $::trunk_layers [get_nets [$trunk_net getName]]
    }
  }
  set_dont_touch [get_cells [lmap inst $::trunk_buffers {$inst getName}]]

  set counts [lmap tap_net $tap_nets {llength [net_sinks $tap_net]}]
  puts [format "trunk: %s drives %d sinks through %d buffers to %d taps and %d gates, %d to %d sinks a tap" \
    [$net getName] [llength $sinks] [llength $::trunk_buffers] [llength $tap_nets] [llength $gates] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  return $tap_nets
}

# Clock pins below a branch net, through the tree's buffers
proc branch_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::clock_buffers && [$inst findITerm $::tree_buffer_output] ne "NULL"} {
        set output [[$inst findITerm $::tree_buffer_output] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[is_clock_gate $inst]} {
        set output [[$inst findITerm $::clock_gate_output] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Mean arrival of a branch at the slow and at the fast corner
proc branch_ends {net} {
  set pins [branch_pins $net]
  return [list [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}] \
    [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_min_rise}]] / [llength $pins]}]]
}

proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

# Even out the branches below the trunk
# Each clock gate moves to the trunk level from which its branch ends
# nearest the latest tap branch, or to the earliest level with a load to
# spare where every level ends it later. Then every branch that ends early gets
# buffers at its head, one a round, until it ends within the tolerance.
proc balance_branches {tap_nets tolerance delay_cell rounds} {
  set master [[ord::get_db] findMaster $delay_cell]
  estimate_parasitics -placement

  # Branch ends and the mean arrival of each trunk level
  set target 0.0
  foreach net $tap_nets {
    set target [expr {max($target, [latest_arrival [branch_pins $net]])}]
  }
  set levels {}
  dict for {level entries} $::trunk_level_nets {
    if {$level > 0 && $level <= $::trunk_levels} {
      set arrivals [lmap entry $entries {net_arrival [lindex $entry 0]}]
      dict set levels $level [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  set gates {}
  dict for {level entries} $::trunk_level_nets {
    foreach entry $entries {
      set trunk_net [lindex $entry 0]
      foreach iterm [net_sinks $trunk_net] {
        if {[is_clock_gate [$iterm getInst]]} {
          set gated [[[$iterm getInst] findITerm $::clock_gate_output] getNet]
          set latency [expr {[latest_arrival [branch_pins $gated]] - [net_arrival $trunk_net]}]
          lappend gates [list $iterm $gated $latency]
          set earliest [tcl::mathfunc::min {*}[lmap {level arrival} $levels {expr {$arrival + $latency}}]]
          set target [expr {max($target, $earliest)}]
        }
      }
    }
  }
  puts [format "trunk: branches are to end by %.3f ns" $target]

  # Hang each gate on the level that suits its branch
  set heads $tap_nets
  foreach gate $gates {
    lassign $gate iterm gated latency
    $iterm disconnect
    set best_level ""
    set best_error 1e9
    dict for {level arrival} $levels {
      set error [expr {$target - ($arrival + $latency)}]
      if {$error >= -$tolerance && $error < $best_error && [nearest_trunk_net $level {*}[iterm_center $iterm]] ne ""} {
        set best_level $level
        set best_error $error
      }
    }
    if {$best_level eq ""} {
      foreach {level arrival} [lsort -stride 2 -index 1 -real $levels] {
        if {[nearest_trunk_net $level {*}[iterm_center $iterm]] ne ""} {
          set best_level $level
          break
        }
      }
    }
    if {$best_level eq ""} {
      error "trunk: no trunk net with a load to spare for [[$iterm getInst] getName]"
    }
    set trunk_net [nearest_trunk_net $best_level {*}[iterm_center $iterm]]
    $iterm connect $trunk_net
    lappend heads $gated
    puts [format "trunk: gate %s hangs on level %d, branch %.3f ns from the trunk" \
      [[$iterm getInst] getName] $best_level $latency]
  }

  # Delay the early branches
  # The branch that ends latest on average, after the gates have moved,
  # sets the aim at each corner. A branch gets a buffer at its head while it
  # ends early at the slow corner and is not late at the fast one, and a
  # buffer that overshot either is made faster or taken back. Only buffers
  # are used, so that the branches stay even at the fast corner too.
  set inserted 0
  set aim {}
  set last_round {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set ends [lmap net $heads {branch_ends $net}]
    if {$aim eq ""} {
      set aim [list [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 0}]] \
        [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 1}]]]
      set scale [expr {[lindex $aim 0] / [lindex $aim 1]}]
      foreach net $heads end $ends {
        set driver [$net getFirstOutput]
        report_to cts_branches.rpt [list puts [format "%-40s %-14s head %.3f, mean end %.3f slow %.3f fast, %4d pins" \
          [$net getName] [[[$driver getInst] getMaster] getName] [net_arrival $net] {*}$end \
          [llength [branch_pins $net]]]]
      }
    }

    # Speed up last round's buffers that overshot, or take them back
    set changed {}
    set trimmed 0
    foreach net $heads end $ends {
      set over [expr {max([lindex $end 0] - [lindex $aim 0], $scale * ([lindex $end 1] - [lindex $aim 1]))}]
      if {$over <= $tolerance || ![dict exists $last_round $net]} {
        continue
      }
      set inst [dict get $last_round $net]
      set step [lsearch -exact $::trunk_balance_cells [[$inst getMaster] getName]]
      if {$step < [llength $::trunk_balance_cells] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::trunk_balance_cells [expr {$step + 1}]]]
        dict set changed $net $inst
      } else {
        set output [[$inst findITerm $::tree_buffer_output] getNet]
        foreach load [net_sinks $output] {
          $load disconnect
          $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
      incr trimmed
    }

    # Add a buffer where a branch ends early at the slow corner and not late at the fast
    set delayed 0
    foreach net $heads end $ends {
      set deficit [expr {[lindex $aim 0] - [lindex $end 0]}]
      set fast_deficit [expr {$scale * ([lindex $aim 1] - [lindex $end 1])}]
      if {$deficit < $tolerance || $fast_deficit < 0.0 || [dict exists $changed $net]} {
        continue
      }
      set driver [$net getFirstOutput]
      lassign [iterm_center $driver] x y
      set name clock_balance_[incr ::balance_index]
      set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $delay_cell] $name]
      set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $output setSigType CLOCK
      foreach load [net_sinks $net] {
        $load disconnect
        $load connect $output
      }
      [$inst findITerm $::tree_buffer_input] connect $net
      [$inst findITerm $::tree_buffer_output] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set changed $net $inst
      incr delayed
    }
    set last_round $changed
    puts [format "trunk: round %d, branches end %.3f to %.3f ns slow against %.3f, %d delayed, %d trimmed" $round \
      [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 0}]] [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 0}]] \
      [lindex $aim 0] $delayed $trimmed]
    incr inserted $delayed
    if {$delayed == 0 && $trimmed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set ends [lmap net $heads {branch_ends $net}]
  puts [format "trunk: branches end %.3f to %.3f ns slow, %.3f to %.3f ns fast, after %d buffers" \
    [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 0}]] [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 0}]] \
    [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 1}]] [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 1}]] $inserted]
  return $inserted
}

# Nets behind the clock gates that hang on the given nets
proc gated_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {[is_large_gate $inst]} {
        set output [[$inst findITerm $::clock_gate_output] getNet]
        if {$output ne "NULL"} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

# Buffer the small gates whose registers lie far apart
# Such a gate drives its registers itself, and over a long net its weak
# output gives them a slow edge. The tree builder then counts the buffer as
# time behind the gate.
proc buffer_spread_gates {limit} {
  set master [[ord::get_db] findMaster $::gate_buffer]
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || [is_large_gate $inst]} {
      continue
    }
    set net [[$inst findITerm $::clock_gate_output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [net_sinks $net] {
      lassign [iterm_center $load] x y
      lappend xs $x
      lappend ys $y
    }
    set span [trunk_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= $limit} {
      continue
    }
    set name gate_buffer_[incr buffered]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    foreach load [net_sinks $net] {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm $::tree_buffer_input] connect $net
    [$buffer findITerm $::tree_buffer_output] connect $output
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
  }
  puts "trunk: buffered $buffered small gates whose loads span over $limit um"
}

# Draw ground shields beside the trunk's routed upper levels
# The geometry is worked out on the routed DEF, where every wire carries its
# net, and comes back as ground wires of the supply net.
proc shield_trunk {} {
  set block [ord::get_db_block]
  set rules [lmap prefix [dict values $::clock_trunks] {string cat $prefix _rule}]
  set names {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] in $rules} {
      lappend names [$net getName]
    }
  }
  set work $::build/shields
  file mkdir $work
  set handle [open $work/nets.txt w]
  puts $handle [join $names \n]
  close $handle
  set handle [open $work/macros.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $handle
  write_def $work/routed.def
  set lefs [join [concat [list $::tech_lef $::cell_lef] $::macro_lefs]]
  puts [exec klayout -zz -r flow/lib/shields.py -rd design=$work/routed.def -rd nets=$work/nets.txt \
    -rd output=$work/shields.tcl -rd lefs=$lefs -rd width=$::trunk_shield_width -rd gap=$::trunk_shield_gap \
    -rd spacing=$::trunk_shield_spacing -rd cut_spacing=$::trunk_shield_cut_spacing \
    -rd min_length=$::trunk_shield_min_length -rd stub_reach=$::trunk_shield_reach \
    -rd ground=$::trunk_shield_net -rd via_name=$::trunk_shield_via -rd stripe_width=$::stripe_width \
    -rd macro_boxes=$work/macros.txt 2>@1]
  source $work/shields.tcl
}
