# Coupling extraction and tree nets

source flow/lib/start.tcl
source flow/lib/corners.tcl
source $block_dir/route.tcl
set work $::env(COUPLING_WORK)
file mkdir $work

# Reset and clock ports of each domain
set domain_resets {core core_rst_n sample sample_rst_n register reg_rst_n}
set domain_clocks {core core_clk sample sample_clk register reg_clk}

# Read the routed layout with the fast corner's cells
foreach lib $fast_libs {
  read_liberty $lib
}
read_physical
read_def $::env(COUPLING_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Extract at nominal with every coupling kept, then scale to the fast corner
# The extraction command lives with the tool's other commands.
puts "coupling: extracting [file tail $::env(COUPLING_DEF)] with [file tail $extraction_rules]"
set nominal_spef $work/nominal.spef
source $::env(COUPLING_EXTRACT_HOOK)
set factor [dict get $corner_capacitance fast]
scale_spef $nominal_spef $work/fast.spef $factor
puts "coupling: wrote $work/fast.spef, capacitance times $factor"

# Time the block at the fast corner on those parasitics
# The test ports are freed from their constant values so that the scan enable
# tree, which switches in test and couples to the resets, is timed at its loads.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports $test_ports]
read_spef $work/fast.spef

# Every clock of the constraints must have its tree judged
set unresolved 0
set entries {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    lappend entries "[get_name $clock] at $name"
    if {$name ni [dict values $domain_clocks]} {
      puts "FAIL coupling: clock [get_name $clock] enters at $name, which no judged tree starts from"
      incr unresolved
    }
  }
}
if {[llength $entries] == 0} {
  puts "FAIL coupling: the constraints define no clock"
  incr unresolved
}
puts "coupling: clocks [join $entries {, }]"

# Cells that pass a reset, scan enable or clock on unchanged
proc is_repeater {master} {
  if {![info exists ::repeater($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::repeater($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::repeater($master)
}

# Integrated clock gates, from the Liberty attribute that marks them
set clock_gates {}
foreach lib $fast_libs {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach chunk [regexp -all -inline -indices {\n\s*cell\s*\(} $text] {
    lassign $chunk start
    regexp -start $start {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> name
    set end [string first "\n  cell" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    if {[string first clock_gating_integrated_cell [string range $text $start $end]] >= 0} {
      lappend clock_gates $name
    }
  }
}
if {[llength $clock_gates] == 0} {
  puts "FAIL coupling: no clock gate found in the fast Liberty"
  exit 1
}
puts "coupling: clock gate cells [lsort $clock_gates]"

proc passes_on {inst tree} {
  set master [[$inst getMaster] getName]
  if {[is_repeater $master]} {
    return 1
  }
  return [expr {[string match "* clock" $tree] && $master in $::clock_gates}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Walk back through repeaters to the net that a tree grows from
proc tree_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

# Find the reset port behind a tree source, through any cells
proc reset_port_behind {net} {
  set seen [dict create]
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]] || $depth > 8} {
      continue
    }
    dict set seen [$net getName] 1
    set port [input_port $net]
    if {$port ne ""} {
      dict for {domain reset} $::domain_resets {
        if {$port eq $reset && $domain ni $found} {
          lappend found $domain
        }
      }
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Routed length of a net by layer, in um
proc layer_lengths {net} {
  set wire [$net getWire]
  set lengths [dict create]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set dx [$box getDX]
      set dy [$box getDY]
      set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($::units)}]
      set layer [[$shape cget -layer] getName]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  return $lengths
}

# Collect a tree from its source down through the cells that pass it on
proc collect_tree {source tree} {
  set queue [list [list $source 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level
    if {[dict exists $::tree_of [$net getName]]} {
      if {[dict get $::tree_of [$net getName]] ne $tree} {
        puts "FAIL coupling: [$net getName] of the [dict get $::tree_of [$net getName]] tree is reached again from the $tree tree"
        incr ::unresolved
      }
      continue
    }
    dict set ::tree_of [$net getName] $tree
    lappend ::tree_nets [list $tree $net $level]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [passes_on $inst $tree]} {
        foreach output [output_nets $inst] {
          lappend queue [list $output [expr {$level + 1}]]
        }
      }
    }
  }
}

set tree_of [dict create]
set tree_nets {}

# Reset trees, from every clear pin back to its source
set sources [dict create]
set ties [lmap entry [kit_list tie_cells.txt] {lindex $entry 0}]
set tied 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm $reset_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set source [tree_source [$iterm getNet]]
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $ties} {
    incr tied
    continue
  }
  dict set sources [$source getName] $source
}
puts "coupling: [dict size $sources] reset sources, $tied clear pins tied off"
foreach name [lsort [dict keys $sources]] {
  set source [dict get $sources $name]
  set domains [reset_port_behind $source]
  if {[llength $domains] != 1} {
    puts "FAIL coupling: reset source $name leads back to [expr {[llength $domains] ? $domains : {no reset port}}]"
    incr unresolved
    continue
  }
  collect_tree $source "[lindex $domains 0] reset"
}

# Scan enable tree, from its port
set scan_net [[$block findBTerm $scan_enable] getNet]
collect_tree $scan_net "scan enable"

# Clock trees, from each clock port through buffers and clock gates
dict for {domain port} $domain_clocks {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL coupling: clock port $port is not in the layout"
    incr unresolved
    continue
  }
  collect_tree [$bterm getNet] "$domain clock"
}

# Every net that a tree builder named must have been reached
foreach net [$block getNets] {
  set name [$net getName]
  if {([string match reset_tree_* $name] || [string match scan_enable_tree_* $name] || [string match clknet_* $name])
      && ![dict exists $tree_of $name]} {
    puts "FAIL coupling: tree net $name was not reached from any source"
    incr unresolved
  }
}

# Every clock pin must sit on a clock tree, unless a tie cell holds it
set clock_pins [dict create]
set held 0
set reached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $clock_pins [$master getName]]} {
    set names {}
    foreach mterm [$master getMTerms] {
      set pin [lindex [get_lib_pins -quiet */[$master getName]/[$mterm getName]] 0]
      if {$pin ne "" && [$mterm getIoType] eq "INPUT" && [get_property $pin is_clock]} {
        lappend names [$mterm getName]
      }
    }
    dict set clock_pins [$master getName] $names
  }
  foreach name [dict get $clock_pins [$master getName]] {
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL"} {
      puts "FAIL coupling: clock pin [$inst getName]/$name is not connected"
      incr unresolved
    } elseif {[dict exists $tree_of [$net getName]] && [string match "* clock" [dict get $tree_of [$net getName]]]} {
      incr reached
    } elseif {[$net getFirstOutput] ne "NULL" && [[[[$net getFirstOutput] getInst] getMaster] getName] in $ties} {
      incr held
    } else {
      puts "FAIL coupling: clock pin [$inst getName]/$name on [$net getName] is not reached from a clock port"
      incr unresolved
    }
  }
}
puts "coupling: $reached clock pins on the clock trees, $held held by tie cells"

# Write each tree net with its driver, receivers and routed length
set out [open $work/trees.tsv w]
puts $out "# Tree nets of [file tail $::env(COUPLING_DEF)], written by checks/coupling/extract.tcl"
puts $out "tree\tnet\tlevel\tdriver_cell\tdriver\treceivers\tlength_um\tlayers"
set counts [dict create]
foreach entry $tree_nets {
  lassign $entry tree net level
  set driver [$net getFirstOutput]
  set port [input_port $net]
  if {$driver ne "NULL"} {
    set driver_cell [[[$driver getInst] getMaster] getName]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } elseif {$port ne ""} {
    set driver_cell port
    set driver_name $port
  } else {
    set driver_cell none
    set driver_name none
  }
  set receivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend receivers "[[$iterm getInst] getName]/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set lengths [layer_lengths $net]
  set total 0.0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend layers [format "%s:%.1f" $layer [dict get $lengths $layer]]
  }
  puts $out [join [list $tree [$net getName] $level $driver_cell $driver_name [join $receivers ,] \
    [format %.1f $total] [join $layers ,]] "\t"]
  dict incr counts $tree
}
close $out
dict for {tree count} $counts {
  puts "coupling: $tree tree, $count nets"
}
set trees [lmap domain [dict keys $domain_resets] {string cat $domain " reset"}]
lappend trees "scan enable"
foreach domain [dict keys $domain_clocks] {
  lappend trees "$domain clock"
}
foreach tree $trees {
  if {![dict exists $counts $tree]} {
    puts "FAIL coupling: no net found of the $tree tree"
    incr unresolved
  }
}

# Write the fastest transition that each net's driver gives at this corner
# Nets that the timer leaves untimed, constants among them, get no entry
# and are judged with the fastest transition of their driver's Liberty.
set out [open $work/slews.tsv w]
puts $out "# Fast corner driver transitions of [file tail $::env(COUPLING_DEF)], written by checks/coupling/extract.tcl"
puts $out "net\tdriver_cell\trise_ns\tfall_ns"
set timed 0
set untimed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  set port [input_port $net]
  if {$driver ne "NULL"} {
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set cell [[[$driver getInst] getMaster] getName]
  } elseif {$port ne ""} {
    set pin [sta::find_pin $port]
    set cell port
  } else {
    continue
  }
  set rise ""
  set fall ""
  if {$pin ne "NULL" && $pin ne ""} {
    set rise [get_property $pin slew_min_rise]
    set fall [get_property $pin slew_min_fall]
  }
  if {$rise eq "" || $fall eq "" || $rise <= 0 || $fall <= 0 || $rise > 1e6 || $fall > 1e6} {
    puts $out [join [list [$net getName] $cell - -] "\t"]
    incr untimed
    continue
  }
  puts $out [join [list [$net getName] $cell [format %.5f $rise] [format %.5f $fall]] "\t"]
  incr timed
}
close $out
puts "coupling: transitions of $timed nets written to $work/slews.tsv, $untimed untimed"

if {$unresolved > 0} {
  puts "FAIL coupling: $unresolved tree sources or nets unresolved"
  exit 1
}
puts "coupling: wrote $work/trees.tsv"
