# Engineering change stage

source flow/lib/start.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/ties.tcl
source flow/lib/trees.tcl
source flow/lib/eco_spares.tcl
source $block_dir/route.tcl
source $block_dir/eco.tcl

set eco_name $::env(FLOW_ECO)
if {![info exists eco_sets($eco_name)]} {
  error "eco: $block_dir/eco.tcl has no change set named $eco_name"
}
set eco_kind [dict get $eco_sets($eco_name) kind]
set eco_edits [dict get $eco_sets($eco_name) edits]
set eco_verbs(metal_only) {expect spare_buffer spare connect disconnect}
set eco_verbs(all_layer) {expect resize add remove spare_buffer spare connect disconnect}
if {![info exists eco_verbs($eco_kind)]} {
  error "eco: change set $eco_name is of kind $eco_kind, not metal_only or all_layer"
}
set eco_touched {}
set eco_moved {}
set eco_used_spares {}

proc eco_microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Existing net, or a new one where the name is not taken
proc eco_net {name {create 0}} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {!$create} {
      error "eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    puts "eco: new net $name"
  }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pins_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Run a script with the dont_touch flags of some objects lifted
# Spares, tie cells and tie nets are kept from repair, and odb refuses to
# rewire them while the flag stands. Each flag is set back afterwards.
proc with_touch {objects script} {
  set flags {}
  foreach object $objects {
    if {$object ne "NULL"} {
      lappend flags $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  set code [catch {uplevel 1 $script} result]
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
  return -code $code $result
}

proc eco_disconnect_iterm {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  eco_touch $net
  with_touch [list [$iterm getInst] $net] {
    $iterm disconnect
  }
}

proc eco_connect_iterm {iterm net} {
  eco_disconnect_iterm $iterm
  with_touch [list [$iterm getInst] $net] {
    $iterm connect $net
  }
  eco_touch $net
}

# Spare cells
# A spare is named spare_GROUP_KIND_INDEX, and its master is the one that the
# block's spare mix gives that kind. It is free while every input sits on a
# tie net and its outputs drive nothing.
source $block_dir/spares.tcl
set spare_masters {}
foreach {kind master count} $spare_mix {
  dict set spare_masters $kind $master
}

proc spare_kind {inst} {
  if {![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    return ""
  }
  if {[dict exists $::spare_masters $kind] && [dict get $::spare_masters $kind] eq [[$inst getMaster] getName]} {
    return $kind
  }
  return ""
}

proc spare_is_free {inst} {
  set ties [dict keys [tie_masters]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $ties} {
        return 0
      }
    }
  }
  return 1
}

proc spares {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [spare_kind $inst]
    if {$kind ne ""} {
      lappend found $inst $kind
    }
  }
  return $found
}

# Nearest free spare of a kind to a point in database units
proc spare_near {kind x y} {
  set best ""
  set best_distance 0
  foreach {inst inst_kind} [spares] {
    if {$inst_kind ne $kind || [$inst getName] in $::eco_used_spares || ![spare_is_free $inst]} {
      continue
    }
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  lappend ::eco_used_spares [$best getName]
  puts [format "eco: spare %s (%s) taken, %.1f um from the loads' centre" [$best getName] \
    [[$best getMaster] getName] [eco_microns $best_distance]]
  return $best
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# Queries for the change sets

# Signal net with the widest pin span, among nets with at least the given
# loads that repair may touch, outside the clock trees and tie nets
proc longest_net {min_loads} {
  set ties [dict keys [tie_masters]]
  set best ""
  set best_span 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $ties
        || [spare_kind [$driver getInst]] ne ""} {
      continue
    }
    if {[llength [$net getITerms]] - 1 < $min_loads} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$span > $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "eco: no signal net with $min_loads loads"
  }
  puts [format "eco: longest net %s, %d loads over %.1f um" [$best getName] \
    [expr {[llength [$best getITerms]] - 1}] [eco_microns $best_span]]
  return [$best getName]
}

# Next larger drive of the same function that the flow may use
proc next_size {master_name} {
  if {![regexp {^(.+)_([0-9]+)$} $master_name -> family drive]} {
    error "eco: $master_name has no drive strength in its name"
  }
  set dont_use [kit_list dont_use.txt]
  set best ""
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && $size > $drive && $name ni $dont_use
        && [[ord::get_db] findMaster $name] ne "NULL" && ($best eq "" || $size < $best_size)} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

# Weakest cell on the worst setup path of a scene that has a larger size
proc worst_path_cell {scene} {
  set path [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "eco: no setup path in scene $scene"
  }
  set best ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {_([0-9]+)$} $master -> drive] || [next_size $master] eq ""} {
      continue
    }
    if {$best eq "" || $drive < $best_drive} {
      set best $inst
      set best_drive $drive
    }
  }
  if {$best eq ""} {
    error "eco: no cell on the worst path of $scene can be sized up"
  }
  puts [format "eco: worst path in %s has slack %.3f ns, weakest cell %s (%s)" $scene \
    [get_property $path slack] [$best getName] [[$best getMaster] getName]]
  return [$best getName]
}

# Edits

# Stop unless a net is driven by the named master with the given input nets
# A change set that names the frozen layout's nets holds them to what its
# derivation found, so that it never rewires another layout.
proc eco_expect {net_name master inputs} {
  set driver [[eco_net $net_name] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: $net_name has no driving cell"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $net_name is driven by [$inst getName] ([[$inst getMaster] getName]), not $master"
  }
  foreach {pin net} $inputs {
    set found [[eco_iterm $inst $pin] getNet]
    if {$found eq "NULL" || [string map {\\ ""} [$found getName]] ne $net} {
      error "eco: [$inst getName]/$pin of $net_name is not on $net"
    }
  }
  puts "eco: $net_name is [$inst getName] ($master) of $inputs, as expected"
}

proc eco_resize {name master_name} {
  set inst [eco_inst $name]
  set old [[$inst getMaster] getName]
  if {$master_name eq "+1"} {
    set master_name [next_size $old]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master_name eq "" || $master eq "NULL"} {
    error "eco: no larger or named master for $name ($old)"
  }
  if {[$inst isDoNotTouch]} {
    error "eco: $name is dont_touch"
  }
  if {![$inst swapMaster $master]} {
    error "eco: $name can't take $master_name, its pins differ from $old"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      eco_touch [$iterm getNet]
    }
  }
  lappend ::eco_moved $inst
  puts "eco: resized $name from $old to $master_name"
}

# New cell, placed at the centre of the pins on its nets
proc eco_add {master_name name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set neighbours {}
  foreach {pin net_name} $connections {
    set net [eco_net $net_name 1]
    foreach iterm [$net getITerms] {
      lappend neighbours $iterm
    }
    eco_connect_iterm [eco_iterm $inst $pin] $net
  }
  if {[llength $neighbours] == 0} {
    error "eco: $name joins no placed pin, so it has no place"
  }
  lassign [pins_centroid $neighbours] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::eco_moved $inst
  puts [format "eco: added %s (%s) near %.1f %.1f um" $name $master_name [eco_microns $x] [eco_microns $y]]
}

proc eco_remove {name} {
  set inst [eco_inst $name]
  if {[$inst isDoNotTouch]} {
    error "eco: $name is dont_touch"
  }
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  puts "eco: removed $name"
}

proc eco_connect {name pin net_name} {
  eco_connect_iterm [eco_iterm [eco_inst $name] $pin] [eco_net $net_name 1]
  puts "eco: connected $name/$pin to $net_name"
}

proc eco_disconnect {name pin} {
  eco_disconnect_iterm [eco_iterm [eco_inst $name] $pin]
  puts "eco: disconnected $name/$pin"
}

# Nearest free spare of a kind, its pins joined to the nets given
# Inputs that the list leaves out stay on their tie nets.
proc eco_spare {kind connections} {
  set neighbours {}
  foreach {pin net_name} $connections {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL"} {
      lappend neighbours {*}[$net getITerms]
    }
  }
  if {[llength $neighbours] == 0} {
    error "eco: the spare $kind joins no placed pin"
  }
  set spare [spare_near $kind {*}[pins_centroid $neighbours]]
  foreach {pin net_name} $connections {
    eco_connect_iterm [eco_iterm $spare $pin] [eco_net $net_name 1]
  }
  return [$spare getName]
}

# A spare buffer takes the share of a net's loads farthest from its driver
proc eco_spare_buffer {net_name share {kind buf}} {
  set net [eco_net $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: $net_name has no driving cell"
  }
  lassign [inst_center [$driver getInst]] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] lx ly
      lappend loads [list $iterm [expr {abs($lx - $dx) + abs($ly - $dy)}]]
    }
  }
  set count [expr {max(1, int(round($share * [llength $loads])))}]
  set moved [lmap entry [lrange [lsort -integer -decreasing -index 1 $loads] 0 [expr {$count - 1}]] {lindex $entry 0}]
  set spare [spare_near $kind {*}[pins_centroid $moved]]
  lassign [signal_iterms $spare input] input
  lassign [signal_iterms $spare output] output
  set branch [eco_net ${net_name}_eco_[$spare getName] 1]
  eco_connect_iterm $input $net
  eco_connect_iterm $output $branch
  foreach iterm $moved {
    eco_connect_iterm $iterm $branch
  }
  puts "eco: [$spare getName] drives $count of [llength $loads] loads of $net_name"
}

proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

set ::clock_tree_built 1
open_corners start
set block [ord::get_db_block]
lassign $routing_layers bottom_layer top_layer
puts "eco: change set $eco_name, kind $eco_kind, [llength $eco_edits] edits"

# Time the start as the detailed route stage did, so that queries see extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/start.spef
read_corner_parasitics $build/start
report_corner_slack start
set start_record [placement_record]

# Count the pins on tie nets, among them every free spare's inputs
proc tie_pin_count {} {
  set count 0
  foreach net [tie_nets] {
    incr count [llength [tie_loads $net]]
  }
  return $count
}
set start_tie_pins [tie_pin_count]

# Clear the rows for the new and resized cells
if {$eco_kind eq "all_layer"} {
  remove_fillers
}

# Apply the edits
# Each edit runs as a command line, so that its queries run on the start layout
global_route -start_incremental
foreach edit $eco_edits {
  if {![regexp {^\s*([a-z_]+)} $edit -> verb] || $verb ni $eco_verbs($eco_kind)} {
    error "eco: '$edit' is not an edit of kind $eco_kind"
  }
  uplevel #0 "eco_[string trimleft $edit]"
}

# Legalize the new and resized cells only
# The others are locked around the placer and set back to PLACED after, so
# that detailed placement moves nothing that was routed.
if {$eco_kind eq "all_layer"} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $eco_moved {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        eco_touch [$iterm getNet]
      }
    }
  }
  filler_placement [concat $row_decaps [kit_list fill_cells.txt]]
  global_connect
  check_placement -verbose
}

# Route the touched nets again
set touched [lsort [dict keys $eco_touched]]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets to route again"

# Mark every other routed net special while the router works
# The router rips up and reroutes neighbours of the change otherwise (1,405
# nets, clock trunks among them, for six new connections). It keeps the wires
# of special nets as fixed metal, and its final check counts them. A copy of
# each wire as special wiring as well doubled every via into a cut short.
proc wire_signature {wire} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set count 0
  set sum 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    incr count
    set sum [expr {($sum * 31 + [$shape xMin] + 7 * [$shape yMin] + 13 * [$shape xMax] + 17 * [$shape yMax]) % 1000000007}]
  }
  return "$count:$sum"
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $net setSpecial
  lappend held $net [wire_signature [$net getWire]]
}
puts "eco: [expr {[llength $held] / 2}] routed nets held as special nets"

if {[llength $touched] > 0} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_drc.rpt -verbose 1
}

# Release the held nets and check that their wires stand as they were
set moved 0
foreach {net signature} $held {
  $net clearSpecial
  if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} {
    incr moved
    puts "eco: FAIL held net [$net getName] changed its wiring"
  }
}
if {$moved > 0} {
  error "eco: the router changed $moved nets that the change did not touch"
}
puts "eco: [expr {[llength $held] / 2}] held nets keep their wiring"
global_connect
check_supplies
report_to eco_antennas.rpt {check_antennas -verbose}
check_ties eco $tree_fanout
set end_tie_pins [tie_pin_count]
report_to eco_ties.rpt [list puts [format "eco: %d pins on tie nets, %d in the start; %d spares taken, whose used inputs left them" \
  $end_tie_pins $start_tie_pins [llength $eco_used_spares]]]

# Take the spares that the change used out of the free ones
record_eco_spares $build/start_spares.tsv $eco_used_spares
check_eco_spares eco $spare_mix

# Stop a metal-only change that touched a cell
# Every instance must keep its master, location and orientation.
if {$eco_kind eq "metal_only"} {
  set end_record [placement_record]
  set changed 0
  dict for {name entry} $start_record {
    if {![dict exists $end_record $name]} {
      puts "eco: FAIL $name was removed"
      incr changed
    } elseif {[dict get $end_record $name] ne $entry} {
      puts "eco: FAIL $name changed from $entry to [dict get $end_record $name]"
      incr changed
    }
  }
  if {[dict size $end_record] != [dict size $start_record] || $changed > 0} {
    error "eco: a metal-only change altered $changed instances and the count by\
      [expr {[dict size $end_record] - [dict size $start_record]}]"
  }
  puts "eco: [dict size $end_record] instances kept their masters and places"
}

save_stage eco

# Time the extracted result at each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
read_corner_parasitics $build/eco
report_corner_paths eco
report_corner_slack eco
