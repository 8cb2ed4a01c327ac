# Clock network and instance groups

source flow/lib/start.tcl
set work $::env(CLOCK_WORK)
file mkdir $work

read_libraries
read_db $build/final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set tie_masters [lmap entry [kit_list tie_cells.txt] {lindex $entry 0}]

# Sort a master by its Liberty view and LEF class
# A register has a clock pin that clocks its state. A clock gate has a clock
# pin too, but its latch is not timed as a register.
proc master_kind {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set clocks 0
  set register_clocks 0
  foreach port [get_lib_pins -quiet */$name/*] {
    incr clocks [get_property $port is_clock]
    incr register_clocks [get_property $port is_register_clock]
  }
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {$name in $::tie_masters} {
    set kind tie
  } elseif {$cell eq ""} {
    error "network: $name has no Liberty view"
  } elseif {$register_clocks > 0} {
    set kind register
  } elseif {$clocks > 0} {
    set kind gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  set ::kinds($name) $kind
  return $kind
}

proc is_clock_pin {iterm} {
  set port [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  return [expr {[llength $port] > 0 && [get_property [lindex $port 0] is_clock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc center {object} {
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  return [list $x $y]
}

# Count the loads, routed length and farthest load of one net
proc net_shape {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  lassign [center $driver] x y
  set loads 0
  set span 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [center $iterm] load_x load_y
    set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $::units}]
  return [list $loads [format %.1f $length] [format %.1f $span]]
}

# Walk each clock from its port through buffers, inverters and clock gates
# A level is a buffer or inverter. A gate passes the clock on at its
# driver's level, so the depth of a pin counts the tree cells alone.
set tree [open $work/tree.tsv w]
puts $tree [join {clock instance master kind level parent gates input output loads wire_um span_um} \t]
set sinks [open $work/sinks.tsv w]
puts $sinks [join {clock pin master kind depth gates gate driver x_um y_um} \t]
set ports [open $work/ports.tsv w]
puts $ports [join {clock x_um y_um} \t]
set other_loads 0
foreach clock [split $::env(CLOCK_PORTS)] {
  set port [$block findBTerm $clock]
  puts $ports [join [list $clock {*}[center $port]] \t]
  set port_net [$port getNet]
  set queue [list [list $port_net 0 $clock {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level driver gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      set kind [master_kind $master]
      set pin [[$iterm getMTerm] getName]
      set clocked [is_clock_pin $iterm]
      if {$kind in {buffer inverter} || ($kind eq "gate" && $clocked)} {
        set output [output_net $inst]
        set below [expr {$kind eq "gate" ? $level : $level + 1}]
        set under [expr {$kind eq "gate" ? [concat $gates [list $name]] : $gates}]
        set output_pin [[$output getFirstOutput] getMTerm]
        puts $tree [join [list $clock $name [$master getName] $kind $below $driver [llength $gates] $pin \
          [$output_pin getName] {*}[net_shape $output]] \t]
        set group($name) clock
        lappend queue [list $output $below $name $under]
      } elseif {$kind in {register sram} && $clocked} {
        set gate [expr {[llength $gates] ? [lindex $gates end] : "-"}]
        puts $sinks [join [list $clock $name/$pin [$master getName] $kind $level [llength $gates] $gate $driver \
          {*}[center $iterm]] \t]
      } else {
        puts "network: $clock reaches $name/$pin ([$master getName]), which is neither a tree cell nor a clock pin"
        puts $sinks [join [list $clock $name/$pin [$master getName] other $level [llength $gates] - $driver \
          {*}[center $iterm]] \t]
        incr other_loads
      }
    }
  }
}
close $tree
close $sinks
close $ports
puts "network: [array size group] clock network cells, $other_loads other loads on clock nets"

# Follow the tie nets through the buffers and inverters that repair put on them
set queue {}
set tie_cells 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] eq "tie"} {
    set group([$inst getName]) tie
    incr tie_cells
    lappend queue [output_net $inst]
  }
}
set tie_buffers 0
set tied {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[master_kind [$inst getMaster]] in {buffer inverter}} {
      set group([$inst getName]) tie
      incr tie_buffers
      lappend queue [output_net $inst]
    } else {
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
      dict incr tied [[$inst getMaster] getName]/$pin
    }
  }
}
puts "network: $tie_cells tie cells, $tie_buffers buffers and inverters on tie nets"
dict for {pin count} $tied {
  puts "network: tied pin $pin $count"
}

# Write every instance's group
# Cells outside the clock and tie nets go by their own kind.
set table [open $work/groups.tsv w]
puts $table [join {instance master group} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [master_kind [$inst getMaster]]
  if {[info exists group($name)]} {
    set class $group($name)
  } elseif {$kind in {register sram physical}} {
    set class $kind
  } elseif {$kind eq "gate"} {
    error "network: clock gate $name is on no clock"
  } else {
    set class logic
  }
  puts $table [join [list $name [[$inst getMaster] getName] $class] \t]
}
close $table
puts "network: wrote $work/tree.tsv, sinks.tsv, ports.tsv and groups.tsv"
