# Scan replacement and stitching

proc scan_twin {master} {
  if {![info exists ::scan_pairs]} {
    set ::scan_pairs [concat {*}[kit_list scan_pairs.txt]]
  }
  set name [$master getName]
  if {![dict exists $::scan_pairs $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [dict get $::scan_pairs $name]]
  if {$twin eq "NULL"} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      return ""
    }
  }
  return $twin
}

proc scan_skipped {inst} {
  set names [list [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach pattern $::scan_skip {
    foreach name $names {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Rebuild each flop on its scan twin, keeping name, place and nets
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [port_net $::scan_enable]
  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    if {[scan_skipped $inst]} {
      lappend skipped [$inst getName]
      continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm $::scan_enable_pin] connect $enable
    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept [llength $skipped] synchronizer first stages"
  scan_gates $enable
  return $skipped
}

# Put the test enable of every clock gate on the scan enable
# Synthesis ties this pin low on the gates that it infers, which would hold their registers'
# clock off during shift. A gate is a cell with the scan enable pin and no scan data pin.
proc scan_gates {enable} {
  set tie_low [lindex [lindex [kit_list tie_cells.txt] 1] 0]
  set moved 0
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm $::scan_enable_pin] eq "NULL" || [$master findMTerm $::scan_data_pin] ne "NULL"} {
      continue
    }
    incr gates
    set iterm [$inst findITerm $::scan_enable_pin]
    set net [$iterm getNet]
    if {$net eq $enable} {
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_low} {
      error "scan: the test enable of gate [$inst getName] is neither tied low nor on $::scan_enable"
    }
    $iterm disconnect
    $iterm connect $enable
    remove_dead_ties $net
    incr moved
  }
  puts "scan: $gates clock gates, of which $moved had their test enable moved from a tie to $::scan_enable"
}

# Follow a clock pin back through buffers and gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    set iterm [lindex $inputs 0]
    foreach input $inputs {
      if {[[$input getMTerm] getName] eq $::clock_pin} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc flop_output {inst} {
  set iterm [$inst findITerm $::scan_output_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Order flops in vertical slices, each a serpentine of horizontal bands from the bottom
proc scan_order {flops count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {
    list $inst {*}[$inst getLocation]
  }]]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  set band [expr {int($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set slice [lrange $by_x [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set rows {}
    foreach entry $slice {
      lassign $entry inst x y
      dict lappend rows [expr {$y / $band}] $entry
    }
    set chain {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
      set entries [lsort -integer -index 1 [dict get $rows $row]]
      if {$flip} {
        set entries [lreverse $entries]
      }
      foreach entry $entries {
        lappend chain [lindex $entry 0]
      }
      set flip [expr {!$flip}]
    }
    lappend chains $chain
  }
  return $chains
}

# Drive a scan output port from the end of a chain
# The chain end is gated by the scan mode port, so the port stays at 0 in functional
# operation instead of following a flop that the reset may leave unknown.
proc drive_scan_output {port net tail} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old_inst [$driver getInst]
    $driver disconnect
    # a tie cell that drove only this port is left with nothing to drive
    if {[[$old_inst getMaster] getName] in [kit_list tie_cells.txt]} {
      odb::dbInst_destroy $old_inst
    }
  }
  # Bus brackets in new names would need escapes that parasitic files don't keep
  set stem [string map {[ _ ] {}} $port]
  set gated [odb::dbNet_create $block "${stem}_gated"]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "${stem}_gate"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net $::scan_mode_port]
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "${stem}_buffer"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}[$tail getLocation]
    $inst setPlacementStatus PLACED
  }

  # Keep the gate as built
  # Repair after the clock tree remapped it into other gates, which the chain
  # tracer of the scan shift check can't follow.
  $gate setDoNotTouch 1
}

proc remove_dead_ties {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Stitch chains per clock domain, nearest flops in turn
proc scan_stitch {} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm $::scan_data_pin] eq "NULL" || [$master findMTerm $::scan_enable_pin] eq "NULL"} {
      continue
    }
    set clock [clock_port [$inst findITerm $::clock_pin]]
    if {![dict exists $::scan_chains $clock]} {
      error "scan: flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
  }

  set index 0
  foreach {clock count} $::scan_chains {
    if {![dict exists $domains $clock]} {
      error "scan: no flops in $clock"
    }
    foreach chain [scan_order [dict get $domains $clock] $count] {
      set previous [port_net "$::scan_inputs\[$index\]"]
      foreach inst $chain {
        set data [$inst findITerm $::scan_data_pin]
        if {[$data getNet] ne "NULL"} {
          $data disconnect
        }
        $data connect $previous
        set previous [flop_output $inst]
      }
      drive_scan_output "$::scan_outputs\[$index\]" $previous [lindex $chain end]
      puts "scan: chain $index in $clock has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
      incr index
    }
  }
}
