# Tie net check

source flow/lib/start.tcl
source flow/lib/trees.tcl
source flow/lib/ties.tcl

read_libraries
read_db $::env(FLOW_ODB)
check_ties $::env(FLOW_CHECK_NAME) $tree_fanout
puts "ties: PASS on $::env(FLOW_ODB)"
