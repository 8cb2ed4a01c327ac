# The kit's extra DRC rule sets on the block's layout, run apart from the main sign-off
include = ["signoff/ingoda_dfe.limits.toml", "signoff/ingoda_dfe.sources.toml"]
design = "design.json"
# Sets 0 and 4 run flat on one thread each and took up to 2 h 12 min of the
# three hours that each tool gets on a die of this size, so the limit is doubled.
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
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
