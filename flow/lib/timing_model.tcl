# Timing model of one mode and corner

source flow/lib/start.tcl
source flow/lib/corners.tcl
source $block_dir/views.tcl

# Load this corner alone
# With several corners loaded, the fast model takes the slow clock-to-output and hides hold misses at the chip.
set corner $::env(FLOW_VIEW_CORNER)
set views $::env(FLOW_VIEWS)
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}
read_db $::env(FLOW_VIEW_SOURCE)
read_spef $views/${design}_$corner.spef

# Pick the mode's constraints and model name
# The functional models keep their plain corner names, and every other mode puts its own name before the corner.
set mode $::env(FLOW_VIEW_MODE)
if {$mode eq "func"} {
  set mode_sdc $sdc
  set model ${design}_$corner
} elseif {$mode eq "shift"} {
  set mode_sdc $::env(FLOW_SHIFT_SDC)
  set model ${design}_${mode}_$corner
} else {
  error "views: FLOW_VIEW_MODE must be func or shift, not '$mode'"
}

# Read the constraints without port drivers
# A driving cell is counted into the model's arcs, the clock port's into every
# check and clock-to-output, and the chip adds its own drivers on top.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $mode_sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# Take the derates off
# The model holds this corner's own delays, and the chip derates them as it does its own
# cells. Left on, the derates reach the model's checks but not its clock-to-output arcs.
unset_timing_derate

write_timing_model -library_name $model $views/$model.lib
puts "views: wrote $views/$model.lib in the $mode mode at the $corner corner"
