# Damaged copy of the placed layout

source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Move a cell into the keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
    puts "damage: moved [$inst getName] into the keep-out"
    break
  }
}

# Move an east pin to the south edge
set bpin [lindex [[$block findBTerm chip_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $height}] $width
puts "damage: moved chip_valid to the south edge"

# Turn a south tap memory's pins away from its band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "damage: turned [$inst getName] to R0"
    break
  }
}

# Swap the heads of a core chain and the sample chain
proc head {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
        return $iterm
      }
      # follow the port buffer and any repair buffers or inverter pairs behind it
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match "sg13g2_buf*" $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } elseif {[string match "sg13g2_inv*" $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "damage: $port drives no scan data pin"
}
set core_head [head "$scan_inputs\[0\]"]
set sample_head [head "$scan_inputs\[6\]"]
set core_net [$core_head getNet]
set sample_net [$sample_head getNet]
$core_head disconnect
$sample_head disconnect
$core_head connect $sample_net
$sample_head connect $core_net
puts "damage: swapped the heads of chains 0 and 6"

# Draw a supply strap on the chip's layer
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 0 0 [$die xMax] 4000 STRIPE
puts "damage: drew VDD on TopMetal2"

write_def $::env(FLOW_BAD_DEF)
