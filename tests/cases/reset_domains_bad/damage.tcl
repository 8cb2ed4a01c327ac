# Damaged copy of a layout or netlist for the reset domain check

source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
if {[info exists ::env(FLOW_DEF)] && $::env(FLOW_DEF) ne ""} {
  read_def $::env(FLOW_DEF)
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $::env(FLOW_CHECK_NETLIST)
  link_design $design
}
set block [ord::get_db_block]

proc find_register {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "damage: no register matches $pattern"
}

# Clear the register domain's ready view from the core reset, as a core reset once did
set core_register [find_register $block {u_sequencer.ready_q*}]
set core_clear [[$core_register findITerm RESET_B] getNet]
set victim [find_register $block {u_register_port.u_ready_sync.stage2_q*}]
set pin [$victim findITerm RESET_B]
$pin disconnect
$pin connect $core_clear
puts "damage: [$victim getName] now cleared by [$core_clear getName]"

# Clear one bit of the held sample word from the sample reset, as release 1.4 did
set flag [find_register $block {u_sample_input.change_q*}]
set sample_clear [[$flag findITerm RESET_B] getNet]
set word_bit [find_register $block {u_sample_input.held_word_q*}]
set pin [$word_bit findITerm RESET_B]
$pin disconnect
$pin connect $sample_clear
puts "damage: [$word_bit getName] now cleared by [$sample_clear getName]"

write_def $::env(FLOW_BAD_DEF)
