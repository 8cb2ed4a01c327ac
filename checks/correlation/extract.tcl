# Extraction and timing of the routed block

source flow/lib/start.tcl
source $block_dir/route.tcl
source checks/correlation/settings.tcl
source checks/correlation/slack.tcl
set work $::env(CORRELATION_WORK)
file mkdir $work

# Read the routed layout as sign-off does
read_libraries
read_physical
read_def $::env(CORRELATION_DEF)

# Extract at nominal, then scale to the slow corner
# The kit's rules hold the nominal model only, so the slow corner's capacitance
# is the nominal one times the spread of the kit's other rule sets.
puts "extract: [file tail $extraction_rules] on [file tail $::env(CORRELATION_DEF)]"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
adjust_rc -cc_factor $slow_capacitance_factor -gndc_factor $slow_capacitance_factor
write_spef $work/extracted.spef
file copy -force $work/extracted.spef $work/extracted_slow.spef
puts "extract: wrote $work/extracted.spef"

# Write the fast corner's parasitics for hold
set fast_factor [expr {$fast_capacitance_factor / $slow_capacitance_factor}]
adjust_rc -cc_factor $fast_factor -gndc_factor $fast_factor
write_spef $work/extracted_fast.spef
puts "extract: wrote $work/extracted_fast.spef"

# Time the extracted block at the slow corner
set ::clock_tree_built 1
read_constraints
read_spef $work/extracted.spef
write_endpoint_slacks $work/extracted_slack.tsv
write_net_loads $work/extracted_loads.tsv
set out [open $work/period.txt w]
puts $out "$main_clock [get_property [get_clocks $main_clock] period]"
close $out
