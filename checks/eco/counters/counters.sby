[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 264
bad: mode bmc
bad: depth 262
bad: skip 259
timeout 280

[engines]
~bad: smtbmc yices
bad: smtbmc --keep-going yices

[script]
prove: read_slang -D COUNTERS_LEMMAS ingoda_dfe_pkg.sv slot_sequencer.sv counters_check.sv --top counters_check
~prove: read_slang ingoda_dfe_pkg.sv slot_sequencer.sv counters_check.sv --top counters_check
prep -top counters_check

[files]
rtl/ingoda_dfe_pkg.sv
rtl/slot_sequencer.sv
counters_check.sv
