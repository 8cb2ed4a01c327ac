# Spare cells

proc spare_units {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_manifest {} {
  return $::build/spares.tsv
}

proc is_spare {inst} {
  return [regexp {^spare_\d+_[a-z0-9]+_\d+$} [$inst getName]]
}

proc spare_group {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  return $group
}

# Input pins that a spare has tied, and output pins that it leaves open
proc spare_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  return [list $inputs $outputs]
}

# Pack a group's cells into rows, widest first
proc spare_rows {masters rows site} {
  set cells {}
  set total 0
  set widest 0
  foreach {kind master count} $masters {
    set width [[[ord::get_db] findMaster $master] getWidth]
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $kind $i $master $width]
    }
    incr total [expr {$width * $count}]
    set widest [expr {max($widest, $width)}]
  }
  set cells [lsort -integer -decreasing -index 3 $cells]
  set limit [expr {max($widest, int(ceil(double($total) / $rows / $site)) * $site)}]
  while 1 {
    set packed [lrepeat $rows {}]
    set used [lrepeat $rows 0]
    set fits 1
    foreach cell $cells {
      set row -1
      for {set r 0} {$r < $rows} {incr r} {
        if {[lindex $used $r] + [lindex $cell 3] <= $limit} {
          set row $r
          break
        }
      }
      if {$row < 0} {
        set fits 0
        break
      }
      lset packed $row [concat [lindex $packed $row] [list $cell]]
      lset used $row [expr {[lindex $used $row] + [lindex $cell 3]}]
    }
    if {$fits} {
      return [list $limit $packed]
    }
    incr limit $site
  }
}

# Rows by height, as segments {x1 x2 orient site}
proc spare_row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $segments
}

# Boxes that no spare may overlap: blockages, and fixed cells with macros grown by their halo
proc spare_obstacles {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return $boxes
}

proc spare_overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
      return 1
    }
  }
  return 0
}

# A footprint's orientation of each row if it lies wholly on rows, on their sites
proc spare_fit {segments x y width rows height} {
  set orients {}
  for {set r 0} {$r < $rows} {incr r} {
    set row_y [expr {$y + $r * $height}]
    if {![dict exists $segments $row_y]} {
      return ""
    }
    set found ""
    foreach segment [dict get $segments $row_y] {
      lassign $segment x1 x2 orient site
      if {$x1 <= $x && $x + $width <= $x2 && ($x - $x1) % $site == 0} {
        set found $orient
        break
      }
    }
    if {$found eq ""} {
      return ""
    }
    lappend orients $found
  }
  return $orients
}

# Place groups of spare cells on a grid over the rows, fixed and tied
# Each grid point takes the nearest free footprint within its own grid cell,
# and a point that has none there (inside a macro or the keep-out) gets no
# group. Inputs go onto a tie net for spread_ties to share out by location.
proc insert_spares {pitch mix rows tie halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set segments [spare_row_segments]
  set heights [lsort -integer [dict keys $segments]]
  set first_row [lindex [dict get $segments [lindex $heights 0]] 0]
  set site [lindex $first_row 3]
  set row_height [expr {[lindex $heights 1] - [lindex $heights 0]}]

  # Rows' extent
  set x1 {}
  set x2 {}
  foreach y $heights {
    foreach segment [dict get $segments $y] {
      lappend x1 [lindex $segment 0]
      lappend x2 [lindex $segment 1]
    }
  }
  set core_x1 [tcl::mathfunc::min {*}$x1]
  set core_x2 [tcl::mathfunc::max {*}$x2]
  set core_y1 [lindex $heights 0]
  set core_y2 [expr {[lindex $heights end] + $row_height}]

  lassign [spare_rows $mix $rows $site] width packed
  set height [expr {$rows * $row_height}]
  set columns [expr {int(ceil(($core_x2 - $core_x1) / double([spare_units $pitch])))}]
  set lines [expr {int(ceil(($core_y2 - $core_y1) / double([spare_units $pitch])))}]
  set step_x [expr {($core_x2 - $core_x1) / double($columns)}]
  set step_y [expr {($core_y2 - $core_y1) / double($lines)}]

  # Offsets within a grid cell, nearest first
  set offsets {}
  set reach_x [expr {int(($step_x - $width) / 2 / $site)}]
  set reach_y [expr {int(($step_y - $height) / 2 / $row_height)}]
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set dx [expr {$i * $site}]
      set dy [expr {$j * $row_height}]
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  set obstacles [spare_obstacles [spare_units $halo]]
  foreach {tie_master tie_pin} [tie_masters] {
    if {[tie_kind_of $tie_master] eq $tie} {
      break
    }
  }
  if {[tie_kind_of $tie_master] ne $tie} {
    error "spares: the kit lists no $tie tie cell"
  }
  set manifest {}
  set group 0
  set dropped 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$core_x1 + ($column + 0.5) * $step_x}]
      set centre_y [expr {$core_y1 + ($line + 0.5) * $step_y}]
      set base_x [expr {$core_x1 + round(($centre_x - $width / 2.0 - $core_x1) / $site) * $site}]
      set base_y [expr {$core_y1 + round(($centre_y - $height / 2.0 - $core_y1) / $row_height) * $row_height}]

      # Find the nearest free footprint
      set found ""
      foreach offset $offsets {
        lassign $offset - dx dy
        set x [expr {$base_x + $dx}]
        set y [expr {$base_y + $dy}]
        if {[spare_overlaps $obstacles $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          continue
        }
        set orients [spare_fit $segments $x $y $width $rows $row_height]
        if {$orients ne ""} {
          set found [list $x $y $orients]
          break
        }
      }
      if {$found eq ""} {
        incr dropped
        continue
      }
      lassign $found x y orients
      lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]

      # Give the group a tie net of its own
      # Tie cells are then shared out within the group alone, five or so for
      # its inputs, where one net for the whole die gave each group ten.
      set name [format %03d $group]
      set tie_cell [odb::dbInst_create $block [$db findMaster $tie_master] spare_${name}_tie]
      set tie_net [odb::dbNet_create $block spare_${name}_tie_net]
      [$tie_cell findITerm $tie_pin] connect $tie_net
      $tie_cell setLocation $x [expr {$y + $height}]
      $tie_cell setPlacementStatus PLACED

      # Create the group's cells row by row, fixed and tied
      for {set r 0} {$r < $rows} {incr r} {
        set cursor $x
        foreach cell [lindex $packed $r] {
          lassign $cell kind index master cell_width
          set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
          $inst setOrient [lindex $orients $r]
          $inst setLocation $cursor [expr {$y + $r * $row_height}]
          $inst setPlacementStatus FIRM
          lassign [spare_pins $inst] inputs outputs
          foreach pin $inputs {
            [$inst findITerm $pin] connect $tie_net
          }
          lappend manifest [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] $tie]
          incr cursor $cell_width
        }
      }
      incr group
    }
  }

  # Record the spares for the stage checks
  set handle [open [spare_manifest] w]
  foreach entry $manifest {
    puts $handle [join $entry "\t"]
  }
  close $handle
  puts [format "spares: %d groups of %d cells on a %d x %d grid of %.1f x %.1f um, %d grid points without room" \
    $group [expr {[llength $manifest] / max($group, 1)}] $columns $lines \
    [spare_microns $step_x] [spare_microns $step_y] $dropped]
  if {$group == 0} {
    error "spares: no group found room"
  }
}

# Keep the spares from repair once their tie cells are in place
proc keep_spares {free_kinds} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && [lindex [split [$inst getName] _] 2] ni $free_kinds} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spares: $kept spares kept from repair, kinds [join $free_kinds {, }] left free"
}

proc tie_kind_of {master} {
  return [expr {[string match *hi $master] ? "high" : "low"}]
}

# Tie value of the cell that drives a net, or "" for anything else
proc spare_tie_value {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set master [[[$driver getInst] getMaster] getName]
  foreach entry [kit_list tie_cells.txt] {
    if {[lindex $entry 0] eq $master} {
      return [tie_kind_of $master]
    }
  }
  return ""
}

# Stop if a spare has changed master, place, orientation or connection, or is gone
# The distance from every register and clock gate to the nearest group is reported too.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set report ${stage}_spares.rpt
  if {![file readable [spare_manifest]]} {
    error "spares: no record of the spares at [spare_manifest]"
  }
  set handle [open [spare_manifest]]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle

  set faults 0
  set expected {}
  set area 0.0
  set centres {}
  foreach entry $entries {
    lassign [split $entry "\t"] name master x y orient tie
    dict set expected $name 1
    set inst [$block findInst $name]
    set problems {}
    if {$inst eq "NULL"} {
      lappend problems "is gone"
    } else {
      set now [[$inst getMaster] getName]
      if {$now ne $master} {
        lappend problems "is $now, was $master"
      }
      lassign [$inst getLocation] now_x now_y
      if {$now_x != $x || $now_y != $y} {
        lappend problems [format "stands at %.2f %.2f um, was %.2f %.2f" \
          [spare_microns $now_x] [spare_microns $now_y] [spare_microns $x] [spare_microns $y]]
      }
      if {[$inst getOrient] ne $orient} {
        lappend problems "is turned [$inst getOrient], was $orient"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "is [$inst getPlacementStatus], not fixed"
      }
      lassign [spare_pins $inst] inputs outputs
      foreach pin $inputs {
        if {[spare_tie_value [[$inst findITerm $pin] getNet]] ne $tie} {
          lappend problems "input $pin is not tied $tie"
        }
      }
      foreach pin $outputs {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "output $pin drives [$net getName]"
        }
      }
      set box [$inst getBBox]
      set area [expr {$area + [spare_microns [$box dx]] * [spare_microns [$box dy]]}]
      dict lappend centres [spare_group $inst] [spare_centre $box]
    }
    foreach problem $problems {
      incr faults
      if {$faults <= 20} {
        report_to $report [list puts "FAIL spares: $name $problem"]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![dict exists $expected [$inst getName]]} {
      incr faults
      report_to $report [list puts "FAIL spares: [$inst getName] was not inserted as a spare"]
    }
  }

  # Centre of each group
  set groups {}
  dict for {group points} $centres {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend groups [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }

  # Farthest register or clock gate from a group
  set farthest 0
  set farthest_name ""
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [$master findMTerm $::clock_pin] eq "NULL"} {
      continue
    }
    incr registers
    lassign [spare_centre [$inst getBBox]] x y
    set nearest ""
    foreach point $groups {
      lassign $point gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }

  set lines [list \
    [format "%s: %d spares in %d groups, %.1f um2" $stage [llength $entries] [llength $groups] $area] \
    [format "%s: farthest of %d registers and clock gates from a group is %s, %.1f um (Manhattan)" \
      $stage $registers $farthest_name [spare_microns $farthest]] \
    [format "%s: %d spares changed or gone" $stage $faults]]
  foreach line $lines {
    report_to $report [list puts $line]
  }
  if {$faults > 0} {
    error "spares: $faults faults in the spare cells, see $report"
  }
}
