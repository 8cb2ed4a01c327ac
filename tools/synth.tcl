# Block synthesis

# Arguments: file list, output folder, cell lists folder, SDC, top module, memories, reset ports, threads, clock gating
if {[llength $argv] != 9 || [lindex $argv 8] ni {0 1}} {
    puts stderr "usage: gatesyn tools/synth.tcl FILE_LIST OUT_DIR KIT_LISTS SDC TOP MEMORIES RESETS THREADS CLOCK_GATING(0|1)"
    exit 2
}
lassign $argv file_list out_dir kit_lists sdc_file top memories resets threads clock_gating
file mkdir $out_dir
set_thread_count $threads

proc read_list {path} {
    set handle [open $path r]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend lines $line }
    }
    close $handle
    return $lines
}

# Read the slow corner, standard cells first for the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Read the layers and cell sizes, so that wires are estimated from the process and not from a wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# Bar the kit's excluded cells, the hold cells and the scan flops
# Scan flops replace plain ones after the floorplan, and hold cells are left to hold repair.
set barred [read_list $kit_lists/dont_use.txt]
lappend barred {*}[read_list $kit_lists/hold_cells.txt]
foreach pair [read_list $kit_lists/scan_pairs.txt] {
    lappend barred [lindex $pair 1]
}
set_dont_use $barred
puts "synth: [llength $barred] cells barred"

# Tie constants with the kit's tie cells
lassign [read_list $kit_lists/tie_cells.txt] tie_high tie_low
set_tie_cells -high $tie_high -low $tie_low

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the reset ports
set_reset_inputs $resets

# Read the RTL
set sources [read_list $file_list]
puts "synth: [llength $sources] source files from $file_list"
read_rtl -top $top {*}$sources
link_design

# Infer clock gates from register enables
# The kit bars the gate cell from logic, so it is freed here for this use alone. Each inferred
# gate's SCE pin is tied low, and the floorplan stage moves it to the scan enable.
set gate_cell sg13g2_slgcp_1
if {$clock_gating} {
    unset_dont_use $gate_cell
    set_clock_gating -cells $gate_cell
    puts "synth: clock gating with $gate_cell"
} else {
    puts "synth: no clock gating"
}

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == $gate_cell" *]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the synthesis constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build and report
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types > $out_dir/electrical.rpt
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
