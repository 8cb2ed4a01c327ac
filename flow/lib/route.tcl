# Global route stage

source flow/lib/start.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/trees.tcl
source flow/lib/ties.tcl
source flow/lib/spacing.tcl
source flow/lib/spares.tcl
source $block_dir/clock.tcl
source $block_dir/route.tcl

set ::clock_tree_built 1
open_corners cts
set_dont_use [kit_list dont_use.txt]

# Check the tie nets as the clock tree stage left them
check_ties cts $tree_fanout

# Keep the next track free beside long nets
if {[info exists long_net_span]} {
  space_long_nets $long_net_span
}

# Route on the grid
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack route_first

# Repair what the routes show
# Load and slew keep a margin, because sign-off's extraction reads more load
# than these estimates, up to 78 fF on memory outputs that were under 64 here.
global_route -start_incremental
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
if {[sta::worst_slack -max] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin
}
set memory_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach name $memory_clock_pins {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $name] ne "NULL"} {
      lappend memory_sinks [sta::find_pin [$inst getName]/$name]
    }
  }
}
set_memory_hold_uncertainty route $memory_sinks $memory_hold_margin $route_hold_margin
if {[sta::worst_slack -min] < $route_hold_margin} {
  repair_timing -hold -hold_margin $route_hold_margin
}
unset_clock_uncertainty -hold $memory_sinks
report_memory_hold_slack route

# Give the setup slack beyond the margin back as smaller cells
if {[info exists route_recover_power]} {
  repair_timing -recover_power $route_recover_power -setup_margin $route_setup_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Protect gate inputs from antennas
lassign [lindex [kit_list diode_cell.txt] 0] diode_cell
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_supplies
report_to route_antennas.rpt {check_antennas -verbose}

# Report
estimate_parasitics -global_routing
report_memory_paths route
report_corner_paths route
report_corner_slack route
report_trees route $reset_pin
report_trees route $scan_enable_pin
report_reset_slack route
check_ties route $tree_fanout
check_spares route
write_guides $build/route.guide
save_stage route
