# Sessions in both modes at the slow and fast corners

source $block_dir/corners.tcl

# Read each mode's constraints
# Set ::clock_tree_built first where the stage follows the tree, so that
# the constraints propagate the clocks and count port budgets from them.
proc read_modes {} {
  read_sdc -mode func $::sdc
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_mode func
}

# Open a stage with a scene for each mode and corner
proc open_corners {name} {
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty $lib
    }
  }
  read_db $::build/$name.odb
  read_modes
  foreach mode {func shift} {
    dict for {corner libs} $::corner_libs {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
  }
  set_mode func
  read_wire_values
}

proc scenes {} {
  set names {}
  foreach mode {func shift} {
    foreach corner [dict keys $::corner_libs] {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

# Report setup and hold per scene
proc report_corner_slack {stage} {
  foreach name [scenes] {
    set scene [sta::find_scene $name]
    set line [format "%s: %-10s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    report_to ${stage}_summary.rpt [list puts $line]
  }
}

# Report the worst paths and limits per scene
proc report_corner_paths {stage} {
  foreach name [scenes] {
    foreach delay {max min} {
      report_to ${stage}_timing_${name}_$delay.rpt [list report_checks -path_delay $delay -scenes $name \
        -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
    }
  }
  report_to ${stage}_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
  report_to ${stage}_area.rpt {report_design_area}
}

# Report hold into the memories and setup from them per corner
proc report_memory_paths {stage} {
  set inputs {}
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
  }
  foreach corner [dict keys $::corner_libs] {
    report_to ${stage}_memories.rpt [list report_checks -to $inputs -path_delay min -scenes func_$corner \
      -group_path_count 2 -format full_clock_expanded -digits 3]
    report_to ${stage}_memories.rpt [list report_checks -to $inputs -path_delay max -scenes func_$corner \
      -group_path_count 1 -format full_clock_expanded -digits 3]
    report_to ${stage}_memories.rpt [list report_checks -from $outputs -path_delay max -scenes func_$corner \
      -group_path_count 2 -format full_clock_expanded -digits 3]
  }
}

# Input pins of the memories, clocks left out
proc memory_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
  }
  return $inputs
}

# Hold uncertainty that the clocks give the memories' inputs in the functional mode
# Read from the hold checks as required time less clock arrival, hold time
# and pessimism removal, while no pin carries an uncertainty of its own.
proc memory_clock_hold_uncertainty {} {
  set found {}
  foreach corner [dict keys $::corner_libs] {
    foreach path [find_timing_paths -path_delay min -to [memory_inputs] -scenes func_$corner -group_path_count 1] {
      set value [expr {[$path data_required_time] - [$path target_clk_arrival] - [$path margin] - [$path check_crpr]}]
      lappend found [sta::time_sta_ui $value]
    }
  }
  if {[llength $found] == 0} {
    error "no hold check reaches a memory input"
  }
  return [tcl::mathfunc::max {*}$found]
}

# Give the memories' clock pins their hold margin as uncertainty while hold is repaired
# A pin's uncertainty replaces the clock's, so the pins take the clock's own
# uncertainty plus the memories' margin over the repair margin.
proc set_memory_hold_uncertainty {stage sinks memory_margin repair_margin} {
  set clock_uncertainty [memory_clock_hold_uncertainty]
  set uncertainty [format %.3f [expr {round(1000.0 * ($clock_uncertainty + $memory_margin - $repair_margin)) / 1000.0}]]
  set line [format "memory hold: %s repair margin %.3f ns, memory margin %.3f ns, clock hold uncertainty %.3f ns, pin hold uncertainty %.3f ns" \
    $stage $repair_margin $memory_margin $clock_uncertainty $uncertainty]
  report_to ${stage}_memory_hold.rpt [list puts $line]
  set_clock_uncertainty -hold $uncertainty $sinks
}

# Report the worst hold slack at the memories' inputs against the constraints alone
proc report_memory_hold_slack {stage} {
  foreach corner [dict keys $::corner_libs] {
    set worst {}
    foreach path [find_timing_paths -path_delay min -to [memory_inputs] -scenes func_$corner -group_path_count 1] {
      lappend worst [sta::time_sta_ui [$path slack]]
    }
    set line [format "memory hold: %s func_%s worst memory input slack %.3f ns" $stage $corner [tcl::mathfunc::min {*}$worst]]
    report_to ${stage}_memory_hold.rpt [list puts $line]
  }
}

# Copy a parasitics file with its capacitance unit scaled for a corner
proc scale_spef {source target factor} {
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

# Read a corner's parasitics for that corner's scene in each mode
proc read_corner_parasitics {stem} {
  dict for {corner factor} $::corner_capacitance {
    scale_spef $stem.spef ${stem}_$corner.spef $factor
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner ${stem}_$corner.spef
    }
  }
}
