# Spare cell check

source flow/lib/start.tcl
source flow/lib/spares.tcl

read_libraries
read_db $::env(FLOW_ODB)
check_spares $::env(FLOW_CHECK_NAME)
puts "spares: PASS on $::env(FLOW_ODB)"
