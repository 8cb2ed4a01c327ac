# Damaged copy of the placed layout for the tie net check

source flow/lib/start.tcl
source flow/lib/trees.tcl
source flow/lib/ties.tcl

read_libraries
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set nets [tie_nets]

# Lift the nets' guard while they are edited, since the database refuses to rewire a kept net
foreach net $nets {
  $net setDoNotTouch 0
}

# Put a buffer between the first tie cell and its loads
set net [lindex $nets 0]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] damage_tie_buffer]
set output [odb::dbNet_create $block damage_tie_buffer_net]
foreach iterm [tie_loads $net] {
  $iterm disconnect
  $iterm connect $output
}
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $output
$buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
$buffer setPlacementStatus PLACED
puts "damage: damage_tie_buffer now sits on [$net getName]"

# Move the loads of the next tie cells of one kind onto the second, until it drives more than the limit
set target [lindex $nets 1]
set master [[[$target getFirstOutput] getInst] getMaster]
foreach net [lrange $nets 2 end] {
  if {[llength [tie_loads $target]] > $tree_fanout} {
    break
  }
  if {[[[$net getFirstOutput] getInst] getMaster] ne $master} {
    continue
  }
  foreach iterm [tie_loads $net] {
    $iterm disconnect
    $iterm connect $target
  }
}
set overloaded [[$target getFirstOutput] getInst]
puts "damage: [$overloaded getName] now drives [llength [tie_loads $target]] pins"

# Keep every net again but the last
foreach net [lrange $nets 0 end-1] {
  $net setDoNotTouch 1
}
puts "damage: [[lindex $nets end] getName] is open to repair"

write_db $::env(FLOW_BAD_ODB)
