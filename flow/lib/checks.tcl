# Flow checks

# Stop on constraints that match nothing
proc read_checked_constraints {} {
  tee -quiet -variable text read_constraints
  puts -nonewline $text
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $text]
  if {$unmatched > 0} {
    error "checks: $unmatched constraints match nothing"
  }
}

# Stop on endpoints without a timing check
proc check_endpoints {} {
  tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  puts -nonewline $text

  # Count an endpoint that a maximum-delay exception times as constrained
  # The timer lists an endpoint that only unclocked inputs reach, although
  # the exception gives it a required time, as sign-off does.
  set open {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {There (is|are) \d+ unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [sta::find_pin $name]
      set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
      if {![string is double -strict $slack] || $slack > 1e29} {
        lappend open $name
      }
      continue
    }
    set listing 0
  }
  if {[llength $open] > 0} {
    error "checks: [llength $open] unconstrained endpoints, such as [lindex $open 0]"
  }

  # Pass the clock pins of spare flops, which are tied off
  set unclocked {}
  set spares 0
  set listing 0
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {There (is|are) (\d+) unclocked register/latch pin} $line -> - count]} {
      incr counted $count
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {[spare_clock_tied $name]} {
        incr spares
      } else {
        lappend unclocked $name
      }
      continue
    }
    set listing 0
  }
  if {$spares > 0} {
    puts "checks: $spares spare flops with their clock tied"
  }
  if {$spares + [llength $unclocked] != $counted} {
    error "checks: $counted unclocked register pins reported, [expr {$spares + [llength $unclocked]}] read"
  }
  if {[llength $unclocked] > 0} {
    error "checks: [llength $unclocked] unclocked register pins, such as [lindex $unclocked 0]"
  }
  if {[regexp -line {^Warning: .*(no clock|generated clock)} $text line]} {
    error "checks: $line"
  }
}

# A spare's clock pin on a tie net
proc spare_clock_tied {pin} {
  set block [ord::get_db_block]
  if {![regexp {^(spare_\d+_[a-z0-9]+_\d+)/(\w+)$} $pin -> name pin_name]} {
    return 0
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $pin_name ne $::clock_pin} {
    return 0
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set master [[[[$net getFirstOutput] getInst] getMaster] getName]
  return [expr {$master in [lmap entry [kit_list tie_cells.txt] {lindex $entry 0}]}]
}

# Stop on macros outside the core, off the grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "checks: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "checks: macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "checks: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] \
          && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        error "checks: macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "checks: [llength $macros] macros legal"
}

# Stop on supply pins off their nets and on a broken grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 0} {
    error "checks: $open supply pins unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] -error_file $::build/reports/grid_[$net getName].rpt
    }
  }
  puts "checks: supplies connected"
}
