# Scan chain trace

lassign $argv netlist plusargs_file
if {$netlist eq "" || $plusargs_file eq ""} {
  puts stderr "usage: tclsh trace_chains.tcl NETLIST PLUSARGS_FILE"
  exit 2
}
if {![file readable $netlist]} {
  puts "trace: FAIL, no netlist at $netlist"
  exit 2
}

set scan_in_port scan_in
set scan_out_port scan_out
set scan_mode_port scan_mode
set scan_data_pin SCD
set output_pins {Q X Y GCLK L_LO L_HI}

# Read instances and their pin nets
puts "trace: reading $netlist"
set handle [open $netlist r]
set text [read $handle]
close $handle

set chain_count 0
if {[regexp "output\\s+\\\[(\\d+):(\\d+)\\\]\\s+$scan_out_port\\s*;" $text -> high low]} {
  set chain_count [expr {$high - $low + 1}]
}
if {$chain_count == 0} {
  puts "trace: FAIL, the netlist has no $scan_out_port bus"
  exit 2
}

set instances 0
set scan_flops {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  incr instances
  set master_of($name) $master
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){}]*?)\s*\)} $body] {
    set net_of($name,$pin) $net
    if {$pin in $output_pins} {
      set driver($net) [list $name $pin]
    }
  }
  if {[info exists net_of($name,$scan_data_pin)] || [regexp {^sg13g2_sdf} $master]} {
    lappend scan_flops $name
  }
}
# Leave out spare flops, whose clock is on a tie cell and whose output is open
set spares 0
set functional {}
foreach flop $scan_flops {
  set tied 0
  if {[regexp {^spare_\d+_[a-z0-9]+_\d+$} $flop] && ![info exists net_of($flop,Q)] \
    && [info exists net_of($flop,CLK)] && [info exists driver($net_of($flop,CLK))]} {
    set tied [regexp {^sg13g2_tie} $master_of([lindex $driver($net_of($flop,CLK)) 0])]
  }
  if {$tied} {
    incr spares
  } else {
    lappend functional $flop
  }
}
set scan_flops $functional
puts "trace: $instances instances, [llength $scan_flops] scan flops, $chain_count chains, $spares spare flops tied off"
if {$instances == 0} {
  puts "trace: FAIL, no cell instances read"
  exit 2
}

# Follow each chain back from its output port
set failures 0
set plusargs [list "+chains=$chain_count"]
# Follow a net back through buffers to the port or net it starts from
proc buffered_from {net} {
  global driver master_of net_of
  for {set depth 0} {$depth < 32 && [info exists driver($net)]} {incr depth} {
    lassign $driver($net) name pin
    if {![regexp {^sg13g2_buf} $master_of($name)]} {
      break
    }
    set net $net_of($name,A)
  }
  return $net
}

foreach flop $scan_flops {
  set chain_of($flop) ""
}
for {set index 0} {$index < $chain_count} {incr index} {
  set net "$scan_out_port\[$index\]"
  set start "$scan_in_port\[$index\]"
  set flops {}
  set inverted 0
  set broken ""
  while {$net ne $start} {
    if {![info exists driver($net)]} {
      set broken "net $net has no cell driver"
      break
    }
    lassign $driver($net) name pin
    set master $master_of($name)
    if {[info exists net_of($name,$scan_data_pin)] && $pin eq "Q"} {
      if {[info exists chain_of($name)] && $chain_of($name) ne ""} {
        set broken "flop $name is already on chain $chain_of($name)"
        break
      }
      set chain_of($name) $index
      lappend flops $name
      set net $net_of($name,$scan_data_pin)
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net $net_of($name,A)
    } elseif {[regexp {^sg13g2_and2} $master] && [buffered_from $net_of($name,B)] eq $scan_mode_port} {
      set net $net_of($name,A)
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set inverted [expr {!$inverted}]
      set net $net_of($name,A)
    } else {
      set broken "net $net is driven by $name ($master)"
      break
    }
  }

  set length [llength $flops]
  lappend plusargs "+length$index=$length" "+invert$index=$inverted"
  if {$broken ne ""} {
    incr failures
    puts "trace: chain $index broken $length flops before $scan_out_port\[$index\]: $broken"
    continue
  }
  if {$length == 0} {
    incr failures
    puts "trace: chain $index holds no flop"
    continue
  }
  set polarity [expr {$inverted ? "inverting" : "non-inverting"}]
  puts "trace: chain $index has $length flops, $polarity, from [lindex $flops end] to [lindex $flops 0]"
}

# Every scan flop belongs to exactly one chain
set loose {}
foreach flop $scan_flops {
  if {$chain_of($flop) eq ""} {
    lappend loose $flop
  }
}
if {[llength $loose] > 0} {
  incr failures
  puts "trace: [llength $loose] scan flops are on no chain, first [lindex $loose 0]"
}

set handle [open $plusargs_file w]
puts $handle [join $plusargs "\n"]
close $handle

if {$failures > 0} {
  puts "trace: FAIL, $failures faults in the chains"
  exit 1
}
puts "trace: PASS, [llength $scan_flops] scan flops on $chain_count chains"
exit 0
