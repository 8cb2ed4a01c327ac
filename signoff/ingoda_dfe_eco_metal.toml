# Sign-off of a metal-only engineering change on the frozen layout
include = ["signoff/ingoda_dfe.limits.toml", "signoff/ingoda_dfe.sources.toml", "signoff/ingoda_dfe.common.toml"]
design = "design.json"

# Change set and reference netlist, which make signoff-eco sets
# After a functional change the reference is the resynthesized netlist of the changed RTL.
[vars]
eco = "main"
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
