include = ["signoff/ingoda_dfe.limits.toml", "signoff/ingoda_dfe.sources.toml", "signoff/ingoda_dfe.common.toml"]
design = "design.json"

[files]
synth = "build/synth/ingoda_dfe.v"
def = "build/ingoda_dfe/final.def"
gds = "build/ingoda_dfe/final.gds"
