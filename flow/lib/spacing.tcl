# Spacing rule for long nets

# Half perimeter of the box round a net's pins, in microns
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

# Keep the next track free beside long nets
# A long net's extracted capacitance follows how many of the tracks beside it
# are taken, which no estimate before detailed routing can know. The spacing
# is just over the gap to the next track, so that track stays free.
proc space_long_nets {span} {
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set spacings {}
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing $layer
    }
  }
  set names [lmap layer $routing {$layer getName}]
  set bottom [lsearch $names [lindex $::routing_layers 0]]
  set top [lsearch $names [lindex $::routing_layers 1]]
  foreach layer [lrange $routing $bottom $top] {
    set gap [expr {double([$layer getPitch] - [$layer getWidth]) / $units + 0.01}]
    lappend spacings [$layer getName] [format %.2f $gap]
  }
  create_ndr -name long_net_spacing -spacing $spacings
  set spaced 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    if {[pin_span $net] > $span} {
      assign_ndr -ndr long_net_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "route: $spaced signal nets spanning over $span um get spacing $spacings"
}
# Nets of a rule whose routed wire is more than a ratio of their pin span
proc detoured_nets {rule ratio} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set given [$net getNonDefaultRule]
    if {$given eq "NULL" || [$given getName] ne $rule || [$net getWire] eq "NULL"} {
      continue
    }
    set length [expr {double([[$net getWire] getLength]) / $units}]
    if {$length > $ratio * [pin_span $net]} {
      lappend found $net
    }
  }
  puts [format "route: %d nets of %s routed over %g times their pin span" [llength $found] $rule $ratio]
  return $found
}
