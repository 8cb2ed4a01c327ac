# The kit's extra DRC rule sets on the block's layout, run apart from the main sign-off
include = ["signoff/ingoda_dfe.limits.toml", "signoff/ingoda_dfe.sources.toml"]
design = "design.json"

[files]
synth = "build/synth/ingoda_dfe.v"
def = "build/ingoda_dfe/final.def"
gds = "build/ingoda_dfe/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
