# Mode constraints read back on the hand-off netlist

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set design ingoda_dfe
puts "sdc_check: $sdc at the $corner corner"

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
read_sdc $sdc

# Report the worst slack of each side
foreach delay {max min} {
  report_worst_slack -$delay -digits 3
}
puts "sdc_check: timed"
