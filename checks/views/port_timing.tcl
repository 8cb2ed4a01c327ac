# Port timing of the block or of its timing model

set side $::env(VIEW_SIDE)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set output $::env(VIEW_OUTPUT)
set design ingoda_dfe
puts "port_timing: $side in the $mode mode at the $corner corner"

# Read the cells and the design
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {$side eq "block"} {
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
} elseif {$side eq "model"} {
  read_liberty $::env(VIEW_MODEL)

  # Wrap the model in a top with the block's own ports
  set handle [open $views/$design.v]
  set ports {}
  set declarations {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $handle
  if {[llength $declarations] == 0} {
    error "port_timing: no port declarations in $views/$design.v"
  }
  set wrapper [file join [file dirname $output] ${design}_${corner}_top.v]
  set handle [open $wrapper w]
  puts $handle "module ${design}_top ([join $ports {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $design u_block ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_top
} else {
  error "port_timing: VIEW_SIDE must be block or model, not $side"
}

# Read the comparison constraints of the mode
set groups {
  samples       input  {sample_valid sample_data*}
  slot          input  {slot_strobe slot_pn_offset* slot_modulation*}
  register_in   input  {reg_req reg_write reg_addr* reg_wdata*}
  register_out  output {reg_ack reg_rdata*}
  chips         output {chip_valid chip_i* chip_q*}
  resets        input  {core_rst_n sample_rst_n reg_rst_n}
}
if {$mode eq "shift"} {
  lappend groups scan_in input {scan_in*} scan_out output {scan_out*}
} elseif {$mode ne "func"} {
  error "port_timing: VIEW_MODE must be func or shift, not $mode"
}
read_sdc checks/views/port_timing_$mode.sdc

# Record each port's setup and hold figures from its worst path
# With zero budgets an input's setup requirement is the period less the slack, and its
# hold requirement the negated slack. An output's clock-to-output is the period less the
# setup slack at most, and the hold slack at least.
set handle [open $output w]
puts $handle "group\tport\tcheck\tclock\tfigure_ns"
set recorded 0
foreach {group direction patterns} $groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      }
      set worst ""
      foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set clock [$path target_clk]
        }
      }
      if {$worst eq ""} {
        puts $handle "$group\t$name\t$check\t-\tnone"
        continue
      }
      set period [get_property $clock period]
      if {$check eq "setup"} {
        set figure [expr {$period - $worst}]
      } elseif {$direction eq "input"} {
        set figure [expr {-$worst}]
      } else {
        set figure $worst
      }
      puts $handle [format "%s\t%s\t%s\t%s\t%.4f" $group $name $check [get_name $clock] $figure]
      incr recorded
    }
  }
}
close $handle
puts "port_timing: wrote $recorded port checks to $output"
