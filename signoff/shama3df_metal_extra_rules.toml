# The kit's extra DRC rules on the layout of a metal-only change, for a run
# of drc alone outside CI (make metal-extra-rules). The whole run of the
# change leaves them out, as a release run does.
include = ["signoff/shama3df.limits.toml"]
design = "designs/shama3df.json"
patience = 3

[vars]
layout = "build/metal-superlayer_mask/layout"
source = "build/metal-superlayer_mask/src"

[files]
synth = "$source/build/shama3df/1_synth.v"
def = "$layout/8_metal.def"
gds = "$layout/8_metal.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
