# Clock arrivals at one corner

source flow/lib/start.tcl
source flow/lib/corners.tcl
set work $::env(CLOCK_WORK)
set corner $::env(CLOCK_CORNER)

# Open the routed block with this corner's libraries and extraction
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef $build/final_$corner.spef
puts "arrivals: $corner corner, [file tail $build/final_$corner.spef], propagated clocks"

proc read_table {path} {
  set handle [open $path]
  set header [split [gets $handle] \t]
  set rows {}
  while {[gets $handle line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "arrivals: no pin $name"
  }
  return $pin
}

# Collect the pins of the walk, tree cells first and then clock pins
set pins {}
foreach row [read_table $work/tree.tsv] {
  set name [dict get $row instance]
  lappend pins $name/[dict get $row input] $name/[dict get $row output]
}
foreach row [read_table $work/sinks.tsv] {
  lappend pins [dict get $row pin]
}
puts "arrivals: [llength $pins] pins"

# Time the pins with the constraints' derates, then without
foreach pin $pins {
  set object [find_pin $pin]
  set early($pin) [get_property $object arrival_min_rise]
  set late($pin) [get_property $object arrival_max_rise]
}
report_clock_skew -setup -digits 3 > $work/skew_${corner}_derated.rpt
unset_timing_derate
foreach pin $pins {
  set object [find_pin $pin]
  set nominal($pin) [get_property $object arrival_max_rise]
}
report_clock_skew -setup -digits 3 > $work/skew_${corner}_nominal.rpt

# Write the rising arrivals in ns
set table [open $work/arrivals_$corner.tsv w]
puts $table [join {pin early late nominal} \t]
foreach pin $pins {
  puts $table [join [list $pin $early($pin) $late($pin) $nominal($pin)] \t]
}
close $table
puts "arrivals: wrote $work/arrivals_$corner.tsv and the skew reports"
