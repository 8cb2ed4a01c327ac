# Spare cells after an engineering change

source flow/lib/spares.tcl

# Record the spares of the start, marking those that the change took
# The start's record is the release's, so a spare taken by an earlier change
# stays taken.
proc record_eco_spares {start_manifest taken} {
  set handle [open $start_manifest]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle
  set lines {}
  foreach entry $entries {
    set fields [split $entry "\t"]
    if {[lindex $fields 0] in $taken && [llength $fields] == 6} {
      lappend fields taken
    }
    lappend lines [join $fields "\t"]
  }
  set handle [open [spare_manifest] w]
  puts $handle [join $lines "\n"]
  close $handle
}

# Pins of a taken spare with their nets and the distance to the farthest other pin on each
proc report_taken_spare {inst report} {
  lassign [spare_centre [$inst getBBox]] x y
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      report_to $report [list puts [format "eco spares: %s/%s open" [$inst getName] [$mterm getName]]]
      continue
    }
    set farthest 0
    set others 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      incr others
      lassign [spare_centre [[$other getInst] getBBox]] ox oy
      set farthest [expr {max($farthest, abs($ox - $x) + abs($oy - $y))}]
    }
    set tie [spare_tie_value $net]
    report_to $report [list puts [format "eco spares: %s/%s on %s%s, %d other pins, farthest %.1f um" \
      [$inst getName] [$mterm getName] [$net getName] [expr {$tie ne "" ? " (tied $tie)" : ""}] \
      $others [spare_microns $farthest]]]
  }
}

# Every spare as recorded, free ones tied and open, taken ones in use
# Free and taken spares are counted by kind against the block's mix.
proc check_eco_spares {stage mix} {
  set block [ord::get_db_block]
  set report ${stage}_spares.rpt
  if {![file readable [spare_manifest]]} {
    error "eco spares: no record of the spares at [spare_manifest]"
  }
  set handle [open [spare_manifest]]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle

  set faults 0
  set expected {}
  set free {}
  set taken {}
  foreach entry $entries {
    lassign [split $entry "\t"] name master x y orient tie state
    dict set expected $name 1
    regexp {^spare_\d+_([a-z0-9]+)_\d+$} $name -> kind
    set inst [$block findInst $name]
    set problems {}
    if {$inst eq "NULL"} {
      lappend problems "is gone"
    } else {
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "is [[$inst getMaster] getName], was $master"
      }
      lassign [$inst getLocation] now_x now_y
      if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        lappend problems [format "stands at %.2f %.2f um %s, was %.2f %.2f %s" [spare_microns $now_x] \
          [spare_microns $now_y] [$inst getOrient] [spare_microns $x] [spare_microns $y] $orient]
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "is [$inst getPlacementStatus], not fixed"
      }
      lassign [spare_pins $inst] inputs outputs
      set tied 0
      foreach pin $inputs {
        if {[spare_tie_value [[$inst findITerm $pin] getNet]] eq $tie} {
          incr tied
        }
      }
      set driving 0
      foreach pin $outputs {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          incr driving
        }
      }
      # A taken spare whose inputs all stay tied drives a constant, which a change may want
      if {$state eq "taken"} {
        dict incr taken $kind
        if {$driving == 0} {
          lappend problems "is recorded as taken but drives nothing"
        } elseif {$tied == [llength $inputs]} {
          report_to $report [list puts "eco spares: $name keeps every input tied $tie and drives a constant"]
        }
        report_taken_spare $inst $report
      } else {
        dict incr free $kind
        if {$tied != [llength $inputs]} {
          lappend problems "has [expr {[llength $inputs] - $tied}] inputs not tied $tie"
        }
        if {$driving > 0} {
          lappend problems "drives a net"
        }
      }
    }
    foreach problem $problems {
      incr faults
      if {$faults <= 20} {
        report_to $report [list puts "FAIL eco spares: $name $problem"]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![dict exists $expected [$inst getName]]} {
      incr faults
      report_to $report [list puts "FAIL eco spares: [$inst getName] was not inserted as a spare"]
    }
  }

  # Free and taken spares by kind
  set groups [expr {[llength $entries] / max(1, [tcl::mathop::+ {*}[lmap {kind master count} $mix {set count}]])}]
  foreach {kind master count} $mix {
    set left [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
    set used [expr {[dict exists $taken $kind] ? [dict get $taken $kind] : 0}]
    report_to $report [list puts [format "%s: %-8s %-18s %5d free, %2d taken, of %d" $stage $kind $master \
      $left $used [expr {$count * $groups}]]]
  }
  set total_taken [tcl::mathop::+ 0 {*}[dict values $taken]]
  report_to $report [list puts [format "%s: %d spares, %d taken by changes and left out of the free count, %d free" \
    $stage [llength $entries] $total_taken [expr {[llength $entries] - $total_taken}]]]
  report_to $report [list puts [format "%s: %d spares changed, gone, unused though taken, or used though free" \
    $stage $faults]]
  if {$faults > 0} {
    error "eco spares: $faults faults in the spare cells, see $report"
  }
}
