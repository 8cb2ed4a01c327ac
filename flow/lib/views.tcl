# Hand-off views of the routed block

source flow/lib/start.tcl
source flow/lib/corners.tcl
source $block_dir/route.tcl
source $block_dir/views.tcl

set views $::env(FLOW_VIEWS)
file mkdir $views
read_libraries
read_db $::env(FLOW_VIEW_SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Scale every resistance and capacitance of a parasitic file
# Net names keep their escapes, so each line is cut at its last space rather than read as a list.
proc write_scaled_spef {source target resistance capacitance} {
  set input [open $source]
  set output [open $target w]
  set factor ""
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set factor $capacitance
    } elseif {$line eq "*CAP"} {
      set factor $capacitance
      puts $output $line
      continue
    } elseif {$line eq "*RES"} {
      set factor $resistance
      puts $output $line
      continue
    } elseif {[string match {\**} $line] || $line eq ""} {
      set factor ""
    }
    if {$factor ne ""} {
      set cut [string last " " $line]
      set value [string range $line [expr {$cut + 1}] end]
      set line "[string range $line 0 $cut][format %.6g [expr {$value * $factor}]]"
      if {[string match {\*D_NET *} $line]} {
        set factor ""
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

# Extract the nominal parasitics and write each corner's
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/${design}_nominal.spef
dict for {corner factors} $parasitic_corners {
  lassign $factors resistance capacitance
  write_scaled_spef $views/${design}_nominal.spef $views/${design}_$corner.spef $resistance $capacitance
  puts "views: wrote $views/${design}_$corner.spef, resistance x$resistance, capacitance x$capacitance"
}
file delete $views/${design}_nominal.spef

# Write the netlists with and without physical cells
write_verilog -include_pwr_gnd $views/${design}_physical.v
write_verilog -remove_cells $physical_cells $views/$design.v
puts "views: wrote $views/${design}_physical.v and $views/$design.v without [join $physical_cells {, }]"

# Write each mode's constraints as the routed block is timed
set ::clock_tree_built 1
read_spef $views/${design}_slow.spef
read_sdc -mode func $sdc
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach mode {func shift} {
  write_sdc -mode $mode -digits 4 $views/${design}_$mode.sdc
  puts "views: wrote $views/${design}_$mode.sdc"
}

# Find the keep-out as the floorplan made it
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
set keepout [expr {$keepout_side * $height}]
set keepout_box [list [expr {round(($width - $keepout) * $units)}] [expr {round(($height - $keepout) * $units)}] \
  [$die xMax] [$die yMax]]

# Subtract the keep-out from a rectangle in database units
proc outside_keepout {rect} {
  lassign $rect x1 y1 x2 y2
  lassign $::keepout_box kx1 ky1 kx2 ky2
  if {$x2 <= $kx1 || $kx2 <= $x1 || $y2 <= $ky1 || $ky2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$y1 < $ky1} {
    lappend pieces [list $x1 $y1 $x2 $ky1]
  }
  if {$y2 > $ky2} {
    lappend pieces [list $x1 $ky2 $x2 $y2]
  }
  set low [tcl::mathfunc::max $y1 $ky1]
  set high [tcl::mathfunc::min $y2 $ky2]
  if {$x1 < $kx1} {
    lappend pieces [list $x1 $low $kx1 $high]
  }
  if {$x2 > $kx2} {
    lappend pieces [list $kx2 $low $x2 $high]
  }
  return $pieces
}

proc lef_number {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# Write the abstract
# The keep-out holds obstructions on every layer, and the grid fills the upper layers,
# so a plain abstract blocks the whole outline up to TopMetal2. Its obstructions are
# kept on the signal layers alone, less the keep-out, and an L-shaped overlap
# outline lets the chip place its process monitor in the corner.
write_abstract_lef -bloat_occupied_layers $views/${design}_full.lef
set handle [open $views/${design}_full.lef]
set lines [split [read $handle] "\n"]
close $handle
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} {
  error "views: no obstruction section in $views/${design}_full.lef"
}
set obstructions {}
set layer ""
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    error "views: unexpected line in the obstructions: $line"
  }
  if {$layer in $obstruction_layers} {
    foreach piece [outside_keepout [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]] {
      dict lappend obstructions $layer $piece
    }
  }
}
set section [list "  OBS"]
foreach layer $obstruction_layers {
  if {![dict exists $obstructions $layer]} {
    error "views: the abstract has no obstruction on $layer"
  }
  lappend section "    LAYER $layer ;"
  foreach rect [dict get $obstructions $layer] {
    lappend section "     RECT  [join [lmap value $rect {lef_number $value}]] ;"
  }
}
lassign $keepout_box kx1 ky1
set corners [list 0 0 [$die xMax] 0 [$die xMax] $ky1 $kx1 $ky1 $kx1 [$die yMax] 0 [$die yMax]]
lappend section "    LAYER OVERLAP ;" "     POLYGON  [join [lmap value $corners {lef_number $value}]] ;" "  END"
set lines [concat [lrange $lines 0 [expr {$first - 1}]] $section [lrange $lines [expr {$last + 1}] end]]
set handle [open $views/$design.lef w]
puts -nonewline $handle [join $lines "\n"]
close $handle
file delete $views/${design}_full.lef
puts [format "views: wrote %s with the keep-out of %.3f um open on %s" $views/$design.lef $keepout [join $obstruction_layers {, }]]
