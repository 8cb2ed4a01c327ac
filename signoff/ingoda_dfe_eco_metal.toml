# Sign-off of a metal-only engineering change on the frozen layout
include = ["signoff/ingoda_dfe.limits.toml", "signoff/ingoda_dfe.sources.toml", "signoff/ingoda_dfe.common.toml"]
name = "ingoda_dfe_eco_metal-$eco"
design = "$design"

# Change set, design description and reference netlist, which make signoff-eco sets
# After a functional change the design description names the patched copy's
# RTL, model and bench, and the reference is that copy's synthesized netlist.
[vars]
eco = "main"
design = "design.json"
synth = "build/synth/ingoda_dfe.v"

[files]
synth = "$synth"
def = "build/ingoda_dfe/eco/$eco/eco.def"
gds = "build/ingoda_dfe/eco/$eco/eco.gds"

# Frozen layout
# Only wires and vias may change. Every cell, fill included, keeps its master
# and place, and the supply straps stay as released.
[frozen]
start = "build/ingoda_dfe/eco/$eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
