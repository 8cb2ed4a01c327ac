# Stage start

source $::env(FLOW_SETUP)
set build $::env(FLOW_BUILD)
set tech_dir $::env(FLOW_TECH_DIR)
set block_dir [file dirname $::env(FLOW_SETUP)]
set_thread_count $::env(FLOW_THREADS)

proc kit_list {name} {
  set handle [open $::env(FLOW_KIT_LISTS)/$name]
  set entries {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend entries $line
    }
  }
  close $handle
  return $entries
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::sdc
  set_timing_derate -late [expr {1.0 + $::setup_derate}]
  set_timing_derate -early [expr {1.0 - $::setup_derate}]
}

# Read the wire values for estimates
# The per-layer values are fitted to extraction of this block. Where the
# tools give a hook, the layout tool then estimates from the extraction
# rules instead, and the per-layer values stay as the fallback.
proc read_wire_values {{layer_rc ""}} {
  source $::tech_dir/layers.tcl
  if {$layer_rc eq ""} {
    set layer_rc $::block_dir/layer_rc.tcl
  }
  source $layer_rc
  if {[info exists ::env(FLOW_ESTIMATE_HOOK)] && $::env(FLOW_ESTIMATE_HOOK) ne ""} {
    source $::env(FLOW_ESTIMATE_HOOK)
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_wire_values
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  puts "stage: wrote $::build/$name.odb, .def and .v"
}

# Start each report afresh in a session, then add to it
proc report_to {file script} {
  set path $::build/reports/$file
  file mkdir [file dirname $path]
  if {![info exists ::reported($path)]} {
    file delete $path
    set ::reported($path) 1
  }
  tee -append -file $path $script
}
