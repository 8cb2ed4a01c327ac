# Damaged copy of the placed layout for the spare cell check

source flow/lib/start.tcl
source flow/lib/spares.tcl

read_libraries
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "damage: no spare $name in $::env(FLOW_ODB)"
  }
  $inst setDoNotTouch 0
  return $inst
}

# Move one spare by a site
set moved [spare spare_001_nand2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$moved setPlacementStatus FIRM
puts "damage: [$moved getName] moved by a site"

# Size one up
set resized [spare spare_002_nor2_0]
$resized swapMaster [$db findMaster sg13g2_nor2_2]
puts "damage: [$resized getName] is now sg13g2_nor2_2"

# Turn one over
set turned [spare spare_003_a21oi_0]
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MY" : "R180"}]
$turned setPlacementStatus FIRM
puts "damage: [$turned getName] turned"

# Take a flop's data input off its tie and drive another from a spare output
set flop [spare spare_004_sdfrbpq_0]
set net [odb::dbNet_create $block damage_spare_net]
set tie [[$flop findITerm D] getNet]
$tie setDoNotTouch 0
[$flop findITerm D] disconnect
$tie setDoNotTouch 1
[$flop findITerm D] connect $net
set gate [spare spare_004_nand2_1]
[$gate findITerm Y] connect $net
puts "damage: spare_004_sdfrbpq_0/D now hangs on spare_004_nand2_1/Y"

# Remove one, and add a cell under a spare's name
set removed [spare spare_005_xor2_0]
set nets {}
foreach iterm [$removed getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
    lappend nets [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $removed
foreach net $nets {
  $net setDoNotTouch 1
}
puts "damage: spare_005_xor2_0 removed"
set extra [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] spare_006_inv_7]
$extra setLocation {*}[[spare spare_006_mux2_0] getLocation]
$extra setPlacementStatus PLACED
puts "damage: spare_006_inv_7 added"

write_db $::env(FLOW_BAD_ODB)
