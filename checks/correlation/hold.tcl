# Endpoint slack of one mode and corner

source flow/lib/start.tcl
source flow/lib/corners.tcl
set stage $::env(CORRELATION_STAGE)
set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
set work $::env(CORRELATION_WORK)
file mkdir $work

# Open the stage with one corner's views
# Each mode and corner gets a session of its own, as in sign-off, so that no
# delay of another corner leaks into this one.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
if {$stage eq "extracted"} {
  read_db $::env(CORRELATION_FINAL).odb
} else {
  read_db $build/$stage.odb
}
read_wire_values $::env(CORRELATION_LAYER_RC)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc : $::env(FLOW_SHIFT_SDC)}]

# Annotate as the stage does, or from the corner's extraction
switch $stage {
  place -
  cts {
    estimate_parasitics -placement
  }
  route {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $work/extracted_$corner.spef
  }
}

# Write each endpoint's setup and hold slack, in ns, and whether it is a macro pin
set path $work/${stage}_${mode}_${corner}.tsv
set out [open $path w]
set count 0
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$hold eq "" || abs($hold) > 1e6} {
    continue
  }
  if {$setup eq "" || abs($setup) > 1e6} {
    set setup nan
  }
  set on_macro [expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}]
  puts $out [format "%s\t%s\t%.4f\t%s" [get_full_name $pin] $setup $hold [expr {$on_macro ? "macro" : "register"}]]
  incr count
}
close $out
puts [format "hold: %s %s %s, %d endpoints, worst hold %.3f ns, worst setup %.3f ns, written to %s" $stage $mode $corner \
  $count [sta::worst_slack -min] [sta::worst_slack -max] $path]
