# Stage timing on the flow's estimates

source flow/lib/start.tcl
source checks/correlation/slack.tcl
set stage $::env(CORRELATION_STAGE)
set work $::env(CORRELATION_WORK)
file mkdir $work

# Open the stage with the layer values under test
read_libraries
read_db $build/$stage.odb
puts "stage: $stage with layer values of $::env(CORRELATION_LAYER_RC)"
read_wire_values $::env(CORRELATION_LAYER_RC)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints

# Estimate as the stage does
if {$stage eq "route"} {
  estimate_parasitics -global_routing -spef_file $work/route_estimate.spef
  write_net_loads $work/route_loads.tsv
} else {
  estimate_parasitics -placement
}
write_endpoint_slacks $work/${stage}_slack.tsv
