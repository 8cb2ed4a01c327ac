# Hold buffers by class

source flow/lib/start.tcl
set database $::env(HOLD_DATABASE)
read_libraries
read_db $database
set block [ord::get_db_block]

# Follow a net through buffers to the pins that it serves
proc is_delay {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match *buf* $name] || [string match *dlygate* $name]} && ![string match clkbuf* [$inst getName]]]
}

proc sinks {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_delay $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Name the class of a sink pin
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return memory_input
  }
  if {$pin eq $::scan_data_pin} {
    return scan_connection
  }
  if {[string match RESET* $pin] || [string match SET* $pin]} {
    return reset
  }
  if {[string match *sync* [$inst getName]] || [string match *stage1* [$inst getName]]} {
    return crossing
  }
  if {[string match *sdf* [$master getName]] || [string match *dfr* [$master getName]]} {
    return register
  }
  return other_[$master getName]/$pin
}

# Count the hold buffers by the first class that each serves
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set classes {}
  foreach sink [sinks $output] {
    lappend classes [sink_class $sink]
  }
  set classes [lsort -unique $classes]
  set key [join $classes +]
  dict incr counts $key
}
puts "hold_buffers: $total hold buffers in [file rootname [file tail $database]]"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "hold_buffers: %6d %s" $count $key]
}
