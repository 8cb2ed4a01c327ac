# Sign-off of an all-layer engineering change on the frozen layout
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
# Cells may be added, removed, resized and moved, with their wires, but the
# outline, ports, pins and supply straps stay as released.
[frozen]
start = "build/ingoda_dfe/eco/$eco/start.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
