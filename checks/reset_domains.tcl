# Reset domain check

source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
# Read a layout, or a netlist where no layout is given
if {[info exists ::env(FLOW_DEF)] && $::env(FLOW_DEF) ne ""} {
  read_def $::env(FLOW_DEF)
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $::env(FLOW_CHECK_NETLIST)
  link_design $design
}

set block [ord::get_db_block]
set failures 0
set unparsed 0

# Each clock port and the reset port of its domain
set own_reset {core_clk core_rst_n sample_clk sample_rst_n reg_clk reg_rst_n}
set static_ports {scan_mode}

# Kit pins of registers, clock gates and tie cells
set clock_pins {CLK GATE GATE_N}
set clear_pins {RESET_B SET_B}
set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_of {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc is_register {inst} {
  return [expr {[pin_of $inst $::clear_pins] ne "" && [pin_of $inst $::clock_pins] ne ""}]
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[matches_any $master $::gate_masters]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Collect the ports and registers that can clear a register between its clock edges
proc clear_sources {net} {
  if {[dict exists $::source_cache [$net getName]]} {
    return [dict get $::source_cache [$net getName]]
  }
  dict set ::source_cache [$net getName] {}
  set sources {}
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    lappend sources [list port $driver]
  } elseif {$kind eq "pin"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[matches_any $master $::tie_masters]} {
      # constant
    } elseif {[is_register $inst]} {
      lappend sources [list register [$inst getName]]
      set clear [pin_of $inst $::clear_pins]
      if {[$clear getNet] ne "NULL"} {
        lappend sources {*}[clear_sources [$clear getNet]]
      }
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend sources {*}[clear_sources [$pin getNet]]
        }
      }
    }
  } else {
    lappend sources [list undriven [$net getName]]
  }
  set sources [lsort -unique $sources]
  dict set ::source_cache [$net getName] $sources
  return $sources
}

# A spare flop with its clock and clear on tie cells and its output open
proc tied_spare {inst} {
  if {![regexp {^spare_\d+_[a-z0-9]+_\d+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  foreach pin [list [pin_of $inst $::clock_pins] [pin_of $inst $::clear_pins]] {
    if {[$pin getNet] eq "NULL"} {
      return 0
    }
    lassign [driver_of [$pin getNet]] kind driver
    if {$kind ne "pin" || ![matches_any [[[$driver getInst] getMaster] getName] $::tie_masters]} {
      return 0
    }
  }
  return 1
}

# Find the domain of every register
set source_cache [dict create]
set domain [dict create]
set registers {}
set spares 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[tied_spare $inst]} {
    incr spares
    continue
  }
  set clock [clock_domain [pin_of $inst $clock_pins]]
  if {![dict exists $own_reset $clock]} {
    puts "FAIL clock: [$inst getName] has no clock from a clock port"
    incr unparsed
    continue
  }
  dict set domain [$inst getName] $clock
  lappend registers $inst
}
puts "reset_domains: [llength $registers] registers with an asynchronous clear, and $spares spare flops tied off"

# Check that only its own domain's reset clears a register, except a synchronizer's first stage
set first_stages 0
set checked 0
foreach inst $registers {
  set name [$inst getName]
  set clock [dict get $domain $name]
  set clear [pin_of $inst $clear_pins]
  if {[$clear getNet] eq "NULL"} {
    continue
  }
  set first_stage [string match {*stage1_q*} $name]
  if {$first_stage} {
    incr first_stages
    continue
  }
  incr checked
  foreach source [clear_sources [$clear getNet]] {
    lassign $source kind source_name
    if {$kind eq "port"} {
      if {$source_name ne [dict get $own_reset $clock] && [lsearch -exact $static_ports $source_name] < 0} {
        puts "FAIL reset: $clock register $name is cleared at once by the port $source_name"
        incr failures
      }
    } elseif {$kind eq "register"} {
      if {![dict exists $domain $source_name]} {
        puts "FAIL reset: $clock register $name is cleared through $source_name, whose domain is unknown"
        incr unparsed
      } elseif {[dict get $domain $source_name] ne $clock} {
        puts "FAIL reset: $clock register $name is cleared at once through the [dict get $domain $source_name] register $source_name"
        incr failures
      }
    } else {
      puts "FAIL reset: $clock register $name has an undriven clear net $source_name"
      incr unparsed
    }
  }
}

puts "reset_domains: $checked registers checked, $first_stages synchronizer first stages left to the crossing check"

# Domain of each reset port
set reset_domain [dict create]
dict for {clock reset} $own_reset {
  dict set reset_domain $reset $clock
}

# Kit pins that capture data
# The scan pins SCD and SCE are left out. The chains never cross domains, and
# in shift mode the tester holds every reset.
set data_pins {D}
set scan_pins {SCD SCE}
set enable_pins {GATE}

# Name of a register without its bit indexes and the synthesis cell suffix
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+$} $name {} name
  set name [string map {\\ {}} $name]
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}

# Domains whose reset clears a register, keyed with a first stage's instance prefix
proc register_keys {inst} {
  set name [$inst getName]
  if {[dict exists $::key_cache $name]} {
    return [dict get $::key_cache $name]
  }
  set keys [dict create]
  set prefix ""
  regexp {^(.*)stage1_q} $name -> prefix
  set clear [pin_of $inst $::clear_pins]
  if {![dict exists $::domain $name] || [$clear getNet] eq "NULL"} {
    dict set keys [list untraced ""] [list register $name]
    dict set ::key_cache $name $keys
    return $keys
  }
  foreach source [clear_sources [$clear getNet]] {
    lassign $source kind source_name
    set clearing untraced
    if {$kind eq "port" && [lsearch -exact $::static_ports $source_name] >= 0} {
      continue
    } elseif {$kind eq "port" && [dict exists $::reset_domain $source_name]} {
      set clearing [dict get $::reset_domain $source_name]
    } elseif {$kind eq "register" && [dict exists $::domain $source_name]} {
      set clearing [dict get $::domain $source_name]
    }
    dict set keys [list $clearing $prefix] [list register $name]
  }
  dict set ::key_cache $name $keys
  return $keys
}

# Collect the cleared registers behind a net, one witness for each clearing domain and prefix
# A reset port read as data counts as its domain's reset seen at once.
proc data_keys {net} {
  set id [$net getId]
  if {[dict exists $::data_cache $id]} {
    return [dict get $::data_cache $id]
  }
  dict set ::data_cache $id [dict create [list loop ""] [list net [$net getName]]]
  set keys [dict create]
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    if {[dict exists $::reset_domain $driver]} {
      dict set keys [list [dict get $::reset_domain $driver] ""] [list port $driver]
    }
  } elseif {$kind eq "pin"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $inst]} {
      set keys [register_keys $inst]
    } elseif {[$master isBlock] || [matches_any [$master getName] [concat $::tie_masters $::gate_masters]]} {
      # memory output, constant or gated clock
    } else {
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
          continue
        }
        dict for {key witness} [data_keys [$pin getNet]] {
          if {![dict exists $keys $key]} {
            dict set keys $key $witness
          }
        }
      }
    }
  } else {
    dict set keys [list undriven ""] [list net [$net getName]]
  }
  dict set ::data_cache $id $keys
  return $keys
}

# Judge one capture pin in its clock domain
proc capture {kind inst pin clock} {
  incr ::traced
  set name [$inst getName]
  set pin_name [[$pin getMTerm] getName]
  if {[$pin getNet] eq "NULL"} {
    puts "FAIL data: $kind $name pin $pin_name is open"
    incr ::untraced
    return
  }
  dict for {key witness} [data_keys [$pin getNet]] {
    lassign $key clearing prefix
    lassign $witness source_kind source_name
    if {$clearing in {untraced undriven loop}} {
      puts "FAIL data: $kind $name pin $pin_name is not traced past the $clearing $source_kind $source_name"
      incr ::untraced
      continue
    }
    if {$clock eq "" || ![dict exists $::own_reset $clock]} {
      puts "FAIL data: $kind $name pin $pin_name takes data that [dict get $::own_reset $clearing] clears, on a clock not traced to a clock port"
      incr ::untraced
      continue
    }
    if {$clearing eq $clock || ($prefix ne "" && [string first $prefix $name] == 0)} {
      continue
    }
    set capturer [string map {\\ {}} $name]
    if {$kind eq "register"} {
      set capturer [base_name $name]
    } elseif {$kind eq "memory"} {
      append capturer " [base_name $pin_name]"
    }
    set source_clock ""
    if {$source_kind eq "register"} {
      set source_clock [dict get $::domain $source_name]
    }
    dict incr ::pairs [list $kind $clock $capturer $source_kind [base_name $source_name] $source_clock $clearing]
  }
}

set key_cache [dict create]
set data_cache [dict create]
set pairs [dict create]
set traced 0
set untraced 0
set synchronizer_captures 0

# Trace the data inputs of registers
puts "reset_domains: tracing the data that registers, clock gates and memories capture"
foreach inst $registers {
  set name [$inst getName]
  if {[string match {*stage1_q*} $name]} {
    incr synchronizer_captures
    continue
  }
  foreach pin [$inst getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {![$pin isInputSignal] || $pin_name in [concat $clock_pins $clear_pins $scan_pins]} {
      continue
    }
    if {$pin_name in $data_pins} {
      capture register $inst $pin [dict get $domain $name]
    } else {
      puts "FAIL data: register $name pin $pin_name is not traced, its kind is unknown"
      incr untraced
    }
  }
}

# Trace the enables of clock gates and the inputs of memories
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[matches_any [$master getName] $gate_masters]} {
    set clock [clock_domain [$inst findITerm CLK]]
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {![$pin isInputSignal] || $pin_name eq "CLK" || $pin_name in $scan_pins} {
        continue
      }
      if {$pin_name in $enable_pins} {
        capture "clock gate" $inst $pin $clock
      } else {
        puts "FAIL data: clock gate [$inst getName] pin $pin_name is not traced, its kind is unknown"
        incr untraced
      }
    }
  } elseif {[$master isBlock]} {
    # Each port of a memory, and its test port, has its own clock pin
    set memory_clocks [dict create]
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && [string match *CLK $pin_name]} {
        dict set memory_clocks [string range $pin_name 0 end-3] [clock_domain $pin]
      }
    }
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {![$pin isInputSignal] || [string match *CLK $pin_name]} {
        continue
      }
      set clock ""
      set longest -1
      dict for {stem stem_clock} $memory_clocks {
        if {[string first $stem $pin_name] == 0 && [string length $stem] > $longest} {
          set clock $stem_clock
          set longest [string length $stem]
        }
      }
      capture memory $inst $pin $clock
    }
  }
}

# Report each capturing and source register pair once
set foreign_captures 0
foreach pair [lsort [dict keys $pairs]] {
  lassign $pair kind clock capturer source_kind source_name source_clock clearing
  set bits [dict get $pairs $pair]
  set bits "$bits capturing [expr {$bits == 1 ? "bit" : "bits"}]"
  if {$source_kind eq "port"} {
    puts "FAIL data: $clock $kind $capturer captures the reset port $source_name directly ($bits)"
  } else {
    puts "FAIL data: $clock $kind $capturer captures, outside a synchronizer, data from the $source_clock register $source_name, which [dict get $own_reset $clearing] clears ($bits)"
  }
  incr foreign_captures
}
puts "reset_domains: $traced capture points traced through [dict size $data_cache] nets, $synchronizer_captures synchronizer first stages taken as their crossing"

if {$failures > 0 || $unparsed > 0 || $checked == 0 || $foreign_captures > 0 || $untraced > 0 || $traced == 0} {
  puts "reset_domains: FAIL ($failures foreign clears, $foreign_captures foreign data captures, $unparsed registers and $untraced capture points not traced)"
  exit 1
}
puts "reset_domains: PASS"
