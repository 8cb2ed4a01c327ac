# The kit's density rules on the block's layout, run apart from the main sign-off
include = ["signoff/ingoda_dfe.limits.toml", "signoff/ingoda_dfe.sources.toml"]
design = "design.json"
patience = 2

# Layout to judge, the release's unless make names an engineering change's
[vars]
def = "build/ingoda_dfe/final.def"
gds = "build/ingoda_dfe/final.gds"

[files]
synth = "build/synth/ingoda_dfe.v"
def = "$def"
gds = "$gds"

[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
