# Cell lists from the installed kit

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/kit/cell_lists.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
if {![info exists env(PDK_ROOT)]} {
    puts stderr "cell_lists: PDK_ROOT is not set"
    exit 1
}

# Locate the kit
set kit_dir [file join $env(PDK_ROOT) ihp-sg13g2]
set setup_dir [file join $kit_dir libs.tech librelane]
set liberty [file join $kit_dir libs.ref sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach path [list $setup_dir $liberty] {
    if {![file exists $path]} {
        puts stderr "cell_lists: $path is missing"
        exit 1
    }
}

# Read the kit's own set-up into a private env
set saved_env [array get env]
set env(PDK) ihp-sg13g2
set env(STD_CELL_LIBRARY) sg13g2_stdcell
source [file join $setup_dir config.tcl]
source [file join $setup_dir sg13g2_stdcell config.tcl]
foreach key {CTS_ROOT_BUFFER CTS_CLK_BUFFERS SYNTH_TIEHI_PORT SYNTH_TIELO_PORT FILL_CELLS DECAP_CELLS DIODE_CELL TRISTATE_CELLS} {
    set kit($key) $env($key)
}
array unset env
array set env $saved_env

proc read_words {path} {
    set handle [open $path r]
    set words {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend words $line }
    }
    close $handle
    return $words
}

# Collect the Liberty cells, the ones it bars, and the delay cells
set handle [open $liberty r]
set text [read $handle]
close $handle
set library_cells {}
set library_barred {}
set cell ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell $name
        lappend library_cells $cell
    } elseif {$cell ne "" && [regexp {^\s*dont_use\s*:\s*true} $line]} {
        lappend library_barred $cell
    }
}
puts "cell_lists: [llength $library_cells] cells in [file tail $liberty]"

proc require {cells what} {
    foreach cell $cells {
        if {$cell ni $::library_cells} {
            puts stderr "cell_lists: $what names $cell, which the kit's Liberty lacks"
            exit 1
        }
    }
}

proc write_list {name cells} {
    set path [file join $::out_dir $name]
    set handle [open $path w]
    foreach cell $cells { puts $handle $cell }
    close $handle
    puts "cell_lists: [format %-20s $name] [llength $cells] cells"
}

proc matching {patterns} {
    set found {}
    foreach cell $::library_cells {
        foreach pattern $patterns {
            if {[string match $pattern $cell]} { lappend found $cell; break }
        }
    }
    return $found
}

file mkdir $out_dir

# Build the don't-use list
# The kit's exclusion lists for synthesis and layout come first, unchanged.
# They hold the clock gates lgcp_1 and slgcp_1, which the RTL may still
# instantiate, the bus keeper sighold, the scan flop with set and
# reset sdfbbp_1, which scan insertion never needs, and dfrbp_2, which the kit
# bars without a stated reason (dfrbpq_2 gives the same drive).
set dont_use [lsort -unique [concat \
    [read_words [file join $setup_dir sg13g2_stdcell synth_exclude.cells]] \
    [read_words [file join $setup_dir sg13g2_stdcell pnr_exclude.cells]]]]

# Keep the cells that the Liberty itself bars (fill, decap, antenna diode)
# barred, so that no step sizes logic into them.
lappend dont_use {*}$library_barred

# Tighten the kit: bar three-state drivers, because sign-off fails a net
# with several drivers.
lappend dont_use {*}[matching $kit(TRISTATE_CELLS)]

# Tighten the kit: bar the latches, because sign-off fails any latch that
# is not listed.
lappend dont_use {*}[matching {sg13g2_dlh* sg13g2_dll*}]
set dont_use [lsort -unique $dont_use]
require $dont_use "the don't-use list"
write_list dont_use.txt $dont_use

# Build the hold list
# The kit names no hold cells; its delay gates are the ones made for it.
set hold [matching {sg13g2_dlygate*}]
write_list hold_cells.txt $hold

# Build the clock-tree lists
# Buffers are the kit's own tree cells, root first. The kit names no clock
# inverter, so the tree is built of buffers alone.
set clock_root $kit(CTS_ROOT_BUFFER)
set clock_buffers [concat $clock_root $kit(CTS_CLK_BUFFERS)]
require $clock_buffers "the clock-tree list"
write_list clock_buffers.txt $clock_buffers
write_list clock_root.txt [list $clock_root]

# Build the tie list as cell and pin
set tie_high [split $kit(SYNTH_TIEHI_PORT)]
set tie_low [split $kit(SYNTH_TIELO_PORT)]
require [list [lindex $tie_high 0] [lindex $tie_low 0]] "the tie list"
write_list tie_cells.txt [list $tie_high $tie_low]

# Build the fill list
# Decap cells stay out, because they break rule M1.b of the kit's DRC deck.
set fill {}
foreach cell $kit(FILL_CELLS) {
    set decap 0
    foreach pattern $kit(DECAP_CELLS) {
        if {[string match $pattern $cell]} { set decap 1 }
    }
    if {!$decap} { lappend fill $cell }
}
require $fill "the fill list"
write_list fill_cells.txt $fill

# Build the antenna diode list as cell and pin
set diode [split $kit(DIODE_CELL) /]
require [list [lindex $diode 0]] "the diode list"
write_list diode_cell.txt [list $diode]

# Pair each plain flop with its scan twin for scan insertion
set scan_pairs {}
foreach cell [matching {sg13g2_dfrbp*}] {
    set twin [string map {sg13g2_dfrbp sg13g2_sdfrbp} $cell]
    if {$twin in $library_cells && $cell ni $dont_use} { lappend scan_pairs [list $cell $twin] }
}
write_list scan_pairs.txt $scan_pairs
