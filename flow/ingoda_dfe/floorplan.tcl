# Ingoda-DFE floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc units {value} {
  return [expr {round($value * $::units)}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# Measure the netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "" && ![scan_skipped $inst]} {
    set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $buffer_allowance)}]
set needed [expr {($placed_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, buffers %.0f%%, macros %.0f um2, usable core needed %.0f um2" \
  $cell_area $scan_area [expr {100 * $buffer_allowance}] $macro_area $needed]

# Check the fixed outline against the netlist and the macro rows
# The outline was sized at RTL freeze and is now a setting, so only the
# utilization that it gives this netlist is reported.
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set tap [$db findMaster $tap_master]
set history [$db findMaster $history_master]
set tap_width [microns [$tap getWidth]]
set tap_height [microns [$tap getHeight]]
set history_width [microns [$history getWidth]]
set history_height [microns [$history getHeight]]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
lassign $die_size die_width die_height
set rows [expr {($die_height - 2.0 * $margin_y) / $row_height}]
set sites [expr {($die_width - 2.0 * $margin_x) / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  error "floorplan: die $die_width x $die_height um is not a whole number of rows and sites"
}
set rows [expr {int(round($rows))}]
set sites [expr {int(round($sites))}]

# Keep room for a tap row west of the keep-out and for each lane's band
set row_length [expr {2.0 * $tap_width + $tap_gap + 2.0 * $margin_x + $macro_halo}]
set stack_height [expr {2.0 * ($tap_height + $history_height + $margin_y) + $history_gap + 4.0 * $history_halo}]
if {$row_length > $die_width - $keepout_side * $die_height || $stack_height > $die_height} {
  error "floorplan: the macro rows need [format %.1f $row_length] x [format %.1f $stack_height] um"
}

# Report the utilization of the fixed outline
set keepout_core [expr {$keepout_side * $die_height - $margin_y}]
set usable [expr {($die_width - 2.0 * $margin_x) * ($die_height - 2.0 * $margin_y) - $keepout_core * $keepout_core}]
puts [format "floorplan: fixed outline gives %.1f%% utilization with buffers, %.1f%% without" \
  [expr {100.0 * ($placed_area + $macro_area) / $usable}] \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $usable}]]

set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
lassign $core core_left core_bottom core_right core_top
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $tech_dir/tracks.tcl
source $tech_dir/layers.tcl
puts [format "floorplan: die %.2f x %.2f um, %d rows of %d sites" $die_width $die_height $rows $sites]

# Block the keep-out on every layer
set keepout [expr {$keepout_side * $die_height}]
set keepout_box [list [units [expr {$die_width - $keepout}]] [units [expr {$die_height - $keepout}]] \
  [units $die_width] [units $die_height]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# Shorten the rows that run into the keep-out
lassign $keepout_box keepout_x keepout_y
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set row_site [$row getSite]
  set sites [expr {($keepout_x - [units $keepout_clearance] - [$box xMin]) / [$row_site getWidth]}]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites [$row_site getWidth]
  }
  incr shortened
}
puts [format "floorplan: keep-out %.2f um square in the northeast corner, %d rows shortened" $keepout $shortened]

# Find the memories by master and lane
proc memories {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> lane antenna]} {
      dict set found "$lane $antenna" $inst
    }
  }
  return $found
}
# The database may keep the netlist's escapes in front of the brackets.
set taps [memories $tap_master {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_taps_(\d+)\.u_macro$}]
set histories [memories $history_master {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_history()\.u_macro$}]
if {[dict size $taps] != 4 || [dict size $histories] != 2} {
  error "floorplan: expected 4 tap and 2 history memories, found [dict size $taps] and [dict size $histories]"
}

proc place_memory {inst x y orient} {
  set x [expr {$::core_left + [snap [expr {$x - $::core_left}] $::site_width]}]
  set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-9) * $::row_height}]
  $inst setOrient $orient
  $inst setLocation [units $x] [units $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# Place the tap rows, antenna 0 to the west
# Lane 0 runs along the north edge with pins down, lane 1 along the south edge mirrored with pins up.
foreach antenna {0 1} {
  set x [expr {$core_left + $antenna * ($tap_width + $tap_gap)}]
  place_memory [dict get $taps "0 $antenna"] $x [expr {$core_top - $tap_height}] R0
  place_memory [dict get $taps "1 $antenna"] $x $core_bottom MX
}

# Place the history pair back to back under the rows' centre
set history_x [expr {$core_left + ($row_length - $history_width) / 2.0}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_memory [dict get $histories "0 "] $history_x [expr {$middle + $history_gap / 2.0}] MX
place_memory [dict get $histories "1 "] $history_x [expr {$middle - $history_gap / 2.0 - $history_height}] R0

# Keep cells off the macro edges
proc blockage {box soft} {
  lassign $box x1 y1 x2 y2
  set x1 [tcl::mathfunc::max $x1 $::core_left]
  set y1 [tcl::mathfunc::max $y1 $::core_bottom]
  set x2 [tcl::mathfunc::min $x2 $::core_right]
  set y2 [tcl::mathfunc::min $y2 $::core_top]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  set blockage [odb::dbBlockage_create $::block [units $x1] [units $y1] [units $x2] [units $y2]]
  if {$soft} {
    $blockage setSoft
  }
}

proc outline {inst grow} {
  set box [$inst getBBox]
  return [list [expr {[microns [$box xMin]] - $grow}] [expr {[microns [$box yMin]] - $grow}] \
    [expr {[microns [$box xMax]] + $grow}] [expr {[microns [$box yMax]] + $grow}]]
}

foreach inst [dict values [dict merge $taps $histories]] {
  blockage [outline $inst $macro_halo] 0
}

# Keep the placer out of the tap gaps and the history channel
# Repair buffers may still use them, so the blockages are soft.
lassign [outline [dict get $histories "1 "] $history_halo] x1 y1 x2 -
lassign [outline [dict get $histories "0 "] $history_halo] - - - y2
blockage [list $x1 $y1 $x2 $y2] 1
foreach lane {0 1} {
  lassign [outline [dict get $taps "$lane 0"] 0] - y1 x1 y2
  lassign [outline [dict get $taps "$lane 1"] 0] x2 - - -
  blockage [list $x1 $y1 $x2 $y2] 1
}

# Drop row pieces shorter than the strap pitch, which no strap might cross
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $strap_pitch

# Give each interface its edge
set west_low [expr {$core_bottom + $tap_height + $macro_halo}]
set west_high [expr {$core_top - $tap_height - $macro_halo}]
set east_high [expr {$die_height - $keepout - $macro_halo}]
set south_low [expr {$core_left + $row_length + $macro_halo}]
set regions [dict create \
  left   [format "left:%.2f-%.2f" $west_low $west_high] \
  right  [format "right:%.2f-%.2f" $core_bottom $east_high] \
  bottom [format "bottom:%.2f-%.2f" $south_low $core_right]]
set placed {}
foreach {edge patterns} $pin_edges {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports $pattern]
    if {[llength $matched] == 0} {
      error "floorplan: no port matches $pattern"
    }
    lappend ports {*}$matched
  }
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $placed $name]} {
      error "floorplan: port $name is on both [dict get $placed $name] and $edge"
    }
    dict set placed $name $edge
  }
  set_io_pin_constraint -pin_names $ports -region [dict get $regions $edge]
  puts "floorplan: [llength $ports] pins on the $edge edge, [dict get $regions $edge]"
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical \
  -exclude top:* -exclude [format "right:%.2f-%.2f" [expr {$die_height - $keepout}] $die_height]
