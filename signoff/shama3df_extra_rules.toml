# The kit's extra DRC rules on the routed block, for a run of drc alone
# outside CI: signoff run signoff/shama3df_extra_rules.toml --only drc.
# They take over an hour on this die, and a whole or release run of a block
# over 10,000 cells leaves them out.
include = ["signoff/shama3df.limits.toml"]
design = "designs/shama3df.json"
patience = 3

[vars]
layout = "build/shama3df"

[files]
synth = "$layout/1_synth.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
