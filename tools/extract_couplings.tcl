# Coupling extraction for the noise check

# List couplings by pairs of nets over all layers
# Without -pairs the layout tool folds couplings to wires above and below
# into ground, which hides a good part of each aggressor.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules -pairs -coupling_threshold 0.01
write_spef $nominal_spef
