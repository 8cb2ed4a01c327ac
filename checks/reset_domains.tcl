# Reset domain check

source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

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
if {$failures > 0 || $unparsed > 0 || $checked == 0} {
  puts "reset_domains: FAIL ($failures foreign clears, $unparsed registers not traced)"
  exit 1
}
puts "reset_domains: PASS"
