# Tie cells by location

# Tie masters of the kit, with their output pins
proc tie_masters {} {
  set masters {}
  foreach entry [kit_list tie_cells.txt] {
    dict set masters {*}$entry
  }
  return $masters
}

# Nets driven by a tie cell
proc tie_nets {} {
  set masters [tie_masters]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $masters [[[$driver getInst] getMaster] getName]]} {
      lappend found $net
    }
  }
  return $found
}

proc tie_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tie_kind {inst} {
  return [expr {[string match *hi [[$inst getMaster] getName]] ? "high" : "low"}]
}

proc is_inverter {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

# Tie net of one kind, with a new tie cell at a location where there is none
proc tie_net_of_kind {kind location} {
  foreach net [tie_nets] {
    if {[tie_kind [[$net getFirstOutput] getInst]] eq $kind} {
      return $net
    }
  }
  set block [ord::get_db_block]
  foreach {name pin} [tie_masters] {
    if {($kind eq "high") == [string match *hi $name]} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $name] tie_${kind}_source]
      set net [odb::dbNet_create $block tie_${kind}_source_net]
      [$tie findITerm $pin] connect $net
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      return $net
    }
  }
  error "ties: the kit lists no $kind tie cell"
}

# A buffer or inverter on a tie net that is not a spare
# A spare waits on its group's tie net by design, with its output open.
proc is_tie_repeater {inst} {
  return [expr {[is_repeater $inst] && ![regexp {^spare_\d+_[a-z0-9]+_\d+$} [$inst getName]]}]
}

# Take the buffers and inverters off the tie nets
# Their loads move to a tie net of the value they saw, a buffer's to the
# net that drove it and an inverter's to a net of the other kind.
proc collapse_tie_repeaters {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [tie_nets] {
      set kind [tie_kind [[$net getFirstOutput] getInst]]
      foreach iterm [tie_loads $net] {
        set inst [$iterm getInst]
        if {![is_tie_repeater $inst]} {
          continue
        }
        if {[is_inverter $inst]} {
          set target [tie_net_of_kind [expr {$kind eq "high" ? "low" : "high"}] [$inst getLocation]]
        } else {
          set target $net
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set driven [$output getNet]
          foreach load [tie_loads $driven] {
            $load disconnect
            $load connect $target
          }
          foreach bterm [$driven getBTerms] {
            $bterm disconnect
            $bterm connect $target
          }
          $output disconnect
          odb::dbNet_destroy $driven
        }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
      }
    }
  }
  puts "ties: $removed buffers and inverters taken off the tie nets"
}

# Halve a group across its longer side until its pins span no more than the limit
proc split_by_span {nodes limit} {
  set xs {}
  set ys {}
  foreach node $nodes {
    lassign [node_location $node] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $limit || [llength $nodes] < 2} {
    return [list $nodes]
  }
  set groups {}
  foreach half [split_nodes $nodes [expr {([llength $nodes] + 1) / 2}]] {
    lappend groups {*}[split_by_span $half $limit]
  }
  return $groups
}

# Give every group of nearby loads its own tie cell
# The loads of each tie net are split by location into groups within the
# fanout limit and the span limit (half perimeter, um), and each group gets a
# tie cell of the same kind at its centre, on a net of its own. Ports stay on
# the original cell, which is removed once it drives nothing. Nets and cells
# are then kept from repair, which would otherwise grow trees of buffers from
# the constant.
proc spread_ties {fanout span_limit} {
  set block [ord::get_db_block]
  set limit [expr {round($span_limit * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set masters [tie_masters]
  collapse_tie_repeaters
  set before 0
  set created 0
  set removed 0
  set index 0
  foreach net [tie_nets] {
    incr before
    set original [[$net getFirstOutput] getInst]
    set master [$original getMaster]
    set output_pin [dict get $masters [$master getName]]
    set loads [lmap iterm [tie_loads $net] {list pin $iterm}]
    if {[llength $loads] == 0} {
      continue
    }
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set kind [tie_kind $original]

    # Place one tie cell at the centre of each group
    set groups {}
    foreach group [split_nodes $loads $fanout] {
      lappend groups {*}[split_by_span $group $limit]
    }
    foreach group $groups {
      set name tie_${kind}_$index
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $output_pin] connect $tie_net
      set xs {}
      set ys {}
      foreach node $group {
        lassign [node_location $node] x y
        lappend xs $x
        lappend ys $y
        set iterm [lindex $node 1]
        $iterm disconnect
        $iterm connect $tie_net
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $half_width}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $half_height}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
      incr index
      incr created
    }

    # Remove the original cell once it drives nothing
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $original
      odb::dbNet_destroy $net
      incr removed
    } else {
      $original setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
  puts [format "ties: %d tie cells replaced by %d, each driving at most %d pins within %.0f um" \
    $removed $created $fanout $span_limit]
  if {$removed + [llength [tie_nets]] != $before + $created} {
    error "ties: tie cell count does not add up after spreading"
  }
}

# Buffers and inverters that a tie net reaches, down through them
proc tie_repeaters {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [tie_loads $net] {
      set inst [$iterm getInst]
      if {![is_tie_repeater $inst]} {
        continue
      }
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Stop on a buffer or inverter on a tie net and on a tie cell over the fanout limit
# Every count goes to the stage's tie report, and up to ten faults of each kind.
proc check_ties {stage fanout} {
  set report ${stage}_ties.rpt
  set nets [tie_nets]
  set repeaters 0
  set overloaded 0
  set unkept 0
  set widest 0
  set longest 0
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    set pins [expr {[llength [tie_loads $net]] + [llength [$net getBTerms]]}]
    set widest [expr {max($widest, $pins)}]
    set box [$net getTermBBox]
    set longest [expr {max($longest, [$box dx] + [$box dy])}]
    if {$pins > $fanout} {
      incr overloaded
      if {$overloaded <= 10} {
        report_to $report [list puts "FAIL ties: [$driver getName] drives $pins pins, over the limit of $fanout"]
      }
    }
    foreach inst [tie_repeaters $net] {
      incr repeaters
      if {$repeaters <= 10} {
        report_to $report [list puts "FAIL ties: [$inst getName] ([[$inst getMaster] getName]) is on tie net [$net getName]"]
      }
    }
    if {![$net isDoNotTouch] || ![$driver isDoNotTouch]} {
      incr unkept
      if {$unkept <= 10} {
        report_to $report [list puts "FAIL ties: [$driver getName] or its net [$net getName] is open to repair"]
      }
    }
  }
  set lines [list \
    [format "%s: %d tie cells, at most %d pins each" $stage [llength $nets] $widest] \
    [format "%s: widest tie net spans %.1f um" $stage \
      [expr {$longest / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] \
    [format "%s: %d buffers and inverters on tie nets" $stage $repeaters] \
    [format "%s: %d tie cells over %d pins" $stage $overloaded $fanout] \
    [format "%s: %d tie cells or nets open to repair" $stage $unkept]]
  foreach line $lines {
    report_to $report [list puts $line]
  }
  if {[llength $nets] == 0} {
    error "ties: no tie cell found, the kit's tie list may not match the netlist"
  }
  if {$repeaters > 0 || $overloaded > 0 || $unkept > 0} {
    error "ties: $repeaters buffers and inverters on tie nets, $overloaded tie cells over $fanout pins,\
      $unkept tie cells or nets open to repair"
  }
}
