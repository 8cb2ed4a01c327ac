# Spare cell check after a change

source flow/lib/start.tcl
source flow/lib/eco_spares.tcl
source $block_dir/spares.tcl

# The change's own record names the spares that it took
read_libraries
read_db $::env(FLOW_ODB)
check_eco_spares $::env(FLOW_CHECK_NAME) $spare_mix
puts "eco spares: PASS on $::env(FLOW_ODB) with [spare_manifest]"
